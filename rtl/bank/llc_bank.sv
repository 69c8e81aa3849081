// Cache bank partition

module llc_bank #(
  parameter int FILL_LINES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  output logic         bank_ready,

  input  logic [63:0]  cfg_way_mask,
  input  logic [2:0]   cfg_inject,

  input  logic         slot_valid,
  input  logic [2:0]   slot_owner,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [28:0]  req_addr,
  input  logic [63:0]  req_wdata,
  input  logic [7:0]   req_wstrb,
  input  logic [3:0]   req_tag,

  output logic         hit_valid,
  output logic [2:0]   hit_owner,
  output logic         rsp_valid,
  output logic [2:0]   rsp_owner,
  output logic         rsp_error,
  output logic [63:0]  rsp_data,
  output logic [3:0]   rsp_tag,

  output logic [7:0]   miss_offer,
  output logic [7:0]   wb_offer,
  input  logic         mem_grant,
  input  logic         mem_grant_write,
  input  logic [2:0]   mem_grant_owner,
  output logic         mem_flit_valid,
  output logic [127:0] mem_flit,
  input  logic         fill_valid,
  input  logic [1:0]   fill_entry,
  input  logic [127:0] fill_data,
  input  logic         fill_last,
  input  logic         fill_error,
  input  logic         wb_done_valid,
  input  logic [1:0]   wb_done_entry,
  input  logic         wb_done_error,
  input  logic         mem_abort
);

  logic [3:0]   tag_enable;
  logic [3:0]   tag_write;
  logic [4:0]   tag_addr;
  logic [45:0]  tag_wdata [4];
  logic [45:0]  tag_rdata [4];
  logic [3:0]   data_enable;
  logic         data_write;
  logic [7:0]   data_addr;
  logic [127:0] data_wdata [4];
  logic [127:0] data_rdata [4];
  logic         check_enable;
  logic         check_write;
  logic [63:0]  check_wdata;
  logic [63:0]  check_rdata;

  logic         bank_rst_n;

  // Chains are stitched after placement
  assign scan_out = 4'd0;

  // Register the reset at the boundary
  // The port has a whole cycle of wire from the top's reset tree, so the
  // reset reaches the bank's flops from a local register.
  always_ff @(posedge core_clk) begin
    bank_rst_n <= core_rst_n;
  end

  bank_control #(
    .FILL_LINES (FILL_LINES)
  ) u_control (
    .clk             (core_clk),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .bank_ready      (bank_ready),
    .cfg_way_mask    (cfg_way_mask),
    .cfg_inject      (cfg_inject),
    .slot_valid      (slot_valid),
    .slot_owner      (slot_owner),
    .req_valid       (req_valid),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .req_wstrb       (req_wstrb),
    .req_tag         (req_tag),
    .hit_valid       (hit_valid),
    .hit_owner       (hit_owner),
    .rsp_valid       (rsp_valid),
    .rsp_owner       (rsp_owner),
    .rsp_error       (rsp_error),
    .rsp_data        (rsp_data),
    .rsp_tag         (rsp_tag),
    .miss_offer      (miss_offer),
    .wb_offer        (wb_offer),
    .mem_grant       (mem_grant),
    .mem_grant_write (mem_grant_write),
    .mem_grant_owner (mem_grant_owner),
    .mem_flit_valid  (mem_flit_valid),
    .mem_flit        (mem_flit),
    .fill_valid      (fill_valid),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .wb_done_valid   (wb_done_valid),
    .wb_done_entry   (wb_done_entry),
    .mem_abort       (mem_abort),
    .tag_enable      (tag_enable),
    .tag_write       (tag_write),
    .tag_addr        (tag_addr),
    .tag_wdata       (tag_wdata),
    .tag_rdata       (tag_rdata),
    .data_enable     (data_enable),
    .data_write      (data_write),
    .data_addr       (data_addr),
    .data_wdata      (data_wdata),
    .data_rdata      (data_rdata),
    .check_enable    (check_enable),
    .check_write     (check_write),
    .check_wdata     (check_wdata),
    .check_rdata     (check_rdata)
  );

  // Tag macros, ways 2k and 2k+1 in macro k
  for (genvar k = 0; k < 4; k++) begin : g_tag
    sram_32x46 u_tag (
      .clk   (core_clk),
      .enable(tag_enable[k]),
      .write (tag_write[k]),
      .addr  (tag_addr),
      .wdata (tag_wdata[k]),
      .rdata (tag_rdata[k])
    );
  end

  // Data macros, quarter q of every line in macro q
  for (genvar q = 0; q < 4; q++) begin : g_data
    sram_256x128 u_data (
      .clk   (core_clk),
      .enable(data_enable[q]),
      .write (data_write),
      .addr  (data_addr),
      .wdata (data_wdata[q]),
      .rdata (data_rdata[q])
    );
  end

  sram_256x64 u_check (
    .clk   (core_clk),
    .enable(check_enable),
    .write (check_write),
    .addr  (data_addr),
    .wdata (check_wdata),
    .rdata (check_rdata)
  );

endmodule
