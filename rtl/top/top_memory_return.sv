// Refill and write response routing

module top_memory_return (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       run,

  input  logic [4:0] r_info_available,
  input  logic [5:0] r_info,
  input  logic [7:0] r_data_available,
  output logic       r_read,
  input  logic [3:0] b_available,
  input  logic [4:0] b_info,
  output logic       b_read,

  output logic [3:0] fill_valid,
  output logic [1:0] fill_entry,
  output logic       fill_last,
  output logic       fill_error,
  output logic [3:0] wb_done_valid,
  output logic [1:0] wb_done_entry,
  output logic       wb_done_error
);

  // Take one R beat and one B response per cycle; the R data arrives from the macro with them
  assign r_read = run & (r_info_available != 5'd0) & (r_data_available != 8'd0);
  assign b_read = run & (b_available != 4'd0);

  // Route by the ID's bank bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid    <= '0;
      wb_done_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        fill_valid[b]    <= r_read && r_info[5:4] == 2'(b);
        wb_done_valid[b] <= b_read && b_info[4:3] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (r_read) begin
      fill_entry <= r_info[3:2];
      fill_error <= r_info[1];
      fill_last  <= r_info[0];
    end
    if (b_read) begin
      wb_done_entry <= b_info[2:1];
      wb_done_error <= b_info[0];
    end
  end

endmodule
