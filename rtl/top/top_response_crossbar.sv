// Response crossbar

module top_response_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   slot_valid,
  input  logic [11:0]  slot_owner,

  input  logic [3:0]   hit_valid,
  input  logic [11:0]  hit_owner,

  input  logic [3:0]   bank_rsp_valid,
  input  logic [11:0]  bank_rsp_owner,
  input  logic [3:0]   bank_rsp_error,
  input  logic [255:0] bank_rsp_data,
  input  logic [15:0]  bank_rsp_tag,

  input  logic         config_valid,
  input  logic         config_error,
  input  logic [3:0]   config_tag,

  output logic [7:0]   response_valid,
  output logic [7:0]   response_error,
  output logic [511:0] response_data,
  output logic [31:0]  response_tag,
  output logic [31:0]  outstanding_clear
);

  // Delay stages 2 to 7 of the slot, after the request register (stage 1)
  logic [3:0]  delay_valid   [2:7];
  logic [11:0] delay_owner   [2:7];
  logic [3:0]  delay_hit     [5:7];
  logic [3:0]  land_error;
  logic [255:0] land_data;
  logic [15:0] land_tag;
  logic [3:0]  land_clock;
  logic [31:0] select;

  // Delay the grants by the bank latency
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 2; k <= 7; k++) begin
        delay_valid[k] <= '0;
      end
      for (int k = 5; k <= 7; k++) begin
        delay_hit[k] <= '0;
      end
    end else begin
      delay_valid[2] <= slot_valid;
      for (int k = 3; k <= 7; k++) begin
        delay_valid[k] <= delay_valid[k-1];
      end
      delay_hit[5] <= hit_valid;
      delay_hit[6] <= delay_hit[5];
      delay_hit[7] <= delay_hit[6];
    end
  end

  always_ff @(posedge clk) begin
    delay_owner[2] <= slot_owner;
    for (int k = 3; k <= 7; k++) begin
      delay_owner[k] <= delay_owner[k-1];
    end
  end

  // Land each bank's response at the top
  for (genvar b = 0; b < 4; b++) begin : g_land
    logic        field_error;
    logic [63:0] field_data;
    logic [3:0]  field_tag;

    clock_gate u_land_gate (
      .clk     (clk),
      .enable  (bank_rsp_valid[b]),
      .scan_en (scan_en),
      .gclk    (land_clock[b])
    );

    always_ff @(posedge land_clock[b]) begin
      field_error <= bank_rsp_error[b];
      field_data  <= bank_rsp_data[64*b+:64];
      field_tag   <= bank_rsp_tag[4*b+:4];
    end

    assign land_error[b]       = field_error;
    assign land_data[64*b+:64] = field_data;
    assign land_tag[4*b+:4]    = field_tag;
  end

  // Decode the grant of six cycles ago as the response lands, so the port select comes from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select <= '0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        for (int b = 0; b < 4; b++) begin
          select[4*r+b] <= delay_valid[6][b] && delay_owner[6][3*b+:3] == 3'(r) && bank_rsp_valid[b];
        end
      end
    end
  end

  always_comb begin
    response_valid = '0;
    response_error = '0;
    response_data  = '0;
    response_tag   = '0;
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (select[4*r+b]) begin
          response_valid[r]        = 1'b1;
          response_error[r]        = response_error[r] | land_error[b];
          response_data[64*r+:64]  = response_data[64*r+:64] | land_data[64*b+:64];
          response_tag[4*r+:4]     = response_tag[4*r+:4] | land_tag[4*b+:4];
        end
      end
    end

    // Answer a configuration packet on port 0
    if (config_valid) begin
      response_valid[0]  = 1'b1;
      response_error[0]  = config_error;
      response_data[63:0] = '0;
      response_tag[3:0]  = config_tag;
    end
  end

  // Clear outstanding flags by hit report or by response; a read hit's own response clears nothing
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 4; b++) begin
        outstanding_clear[4*r+b] = (hit_valid[b] && hit_owner[3*b+:3] == 3'(r))
                                 | (select[4*r+b] & ~delay_hit[7][b]);
      end
    end
  end

endmodule
