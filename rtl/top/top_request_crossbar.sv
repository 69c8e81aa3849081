// Request crossbar

module top_request_crossbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   grant_valid,
  input  logic [11:0]  grant_owner,

  input  logic [7:0]   pop,
  input  logic [7:0]   head_write,
  input  logic [7:0]   head_config,
  input  logic [231:0] head_addr,
  input  logic [511:0] head_wdata,
  input  logic [63:0]  head_wstrb,
  input  logic [31:0]  head_tag,

  output logic [3:0]   slot_valid,
  output logic [11:0]  slot_owner,
  output logic [3:0]   req_valid,
  output logic [3:0]   req_write,
  output logic [115:0] req_addr,
  output logic [255:0] req_wdata,
  output logic [31:0]  req_wstrb,
  output logic [15:0]  req_tag
);

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [2:0] owner;
    logic       request;
    logic       request_clock;

    // Select the slot owner's head
    assign owner   = grant_owner[3*b+:3];
    assign request = grant_valid[b] & pop[owner] & ~head_config[owner];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[b] <= 1'b0;
        req_valid[b]  <= 1'b0;
      end else begin
        slot_valid[b] <= grant_valid[b];
        req_valid[b]  <= request;
      end
    end

    always_ff @(posedge clk) begin
      slot_owner[3*b+:3] <= owner;
    end

    // Load the request fields only with a new access
    logic        field_write;
    logic [28:0] field_addr;
    logic [63:0] field_wdata;
    logic [7:0]  field_wstrb;
    logic [3:0]  field_tag;

    clock_gate u_request_gate (
      .clk     (clk),
      .enable  (request),
      .scan_en (scan_en),
      .gclk    (request_clock)
    );

    always_ff @(posedge request_clock) begin
      field_write <= head_write[owner];
      field_addr  <= head_addr[29*owner+:29];
      field_wdata <= head_wdata[64*owner+:64];
      field_wstrb <= head_wstrb[8*owner+:8];
      field_tag   <= head_tag[4*owner+:4];
    end

    assign req_write[b]        = field_write;
    assign req_addr[29*b+:29]  = field_addr;
    assign req_wdata[64*b+:64] = field_wdata;
    assign req_wstrb[8*b+:8]   = field_wstrb;
    assign req_tag[4*b+:4]     = field_tag;
  end

endmodule
