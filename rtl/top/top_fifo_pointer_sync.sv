// Two-clock FIFO pointer synchronizer

module top_fifo_pointer_sync #(
  parameter int ADDR_WIDTH = 7
) (
  input  logic                clk,
  input  logic                run,
  input  logic [ADDR_WIDTH:0] gray,
  output logic [ADDR_WIDTH:0] binary
);

  logic [ADDR_WIDTH:0] gray_synced;
  logic [ADDR_WIDTH:0] binary_next;

  // Hold at zero while this side is not running
  sync_2ff #(
    .WIDTH (ADDR_WIDTH + 1)
  ) u_sync (
    .clk   (clk),
    .rst_n (run),
    .d     (gray),
    .q     (gray_synced)
  );

  always_comb begin
    binary_next[ADDR_WIDTH] = gray_synced[ADDR_WIDTH];
    for (int i = ADDR_WIDTH - 1; i >= 0; i--) begin
      binary_next[i] = binary_next[i+1] ^ gray_synced[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!run) begin
      binary <= '0;
    end else begin
      binary <= binary_next;
    end
  end

endmodule
