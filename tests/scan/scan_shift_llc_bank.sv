// Scan shift bench for llc_bank

`timescale 1ns/1ps

module scan_shift_llc_bank;

  logic       clock;
  logic       scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_shift_driver #(.CHAINS(4)) u_driver (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Hold every functional input low, so only the chains move
  llc_bank u_bank (
    .core_clk        (clock),
    .core_rst_n      (1'b0),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .bank_ready      (),
    .cfg_way_mask    (64'd0),
    .cfg_inject      (3'd0),
    .slot_valid      (1'b0),
    .slot_owner      (3'd0),
    .req_valid       (1'b0),
    .req_write       (1'b0),
    .req_addr        (29'd0),
    .req_wdata       (64'd0),
    .req_wstrb       (8'd0),
    .req_tag         (4'd0),
    .hit_valid       (),
    .hit_owner       (),
    .rsp_valid       (),
    .rsp_owner       (),
    .rsp_error       (),
    .rsp_data        (),
    .rsp_tag         (),
    .miss_offer      (),
    .wb_offer        (),
    .mem_grant       (1'b0),
    .mem_grant_write (1'b0),
    .mem_grant_owner (3'd0),
    .mem_flit_valid  (),
    .mem_flit        (),
    .fill_valid      (1'b0),
    .fill_entry      (2'd0),
    .fill_data       (128'd0),
    .fill_last       (1'b0),
    .fill_error      (1'b0),
    .wb_done_valid   (1'b0),
    .wb_done_entry   (2'd0),
    .wb_done_error   (1'b0),
    .mem_abort       (1'b0)
  );

endmodule
