// Scan shift bench for ordesa_llc

`timescale 1ns/1ps

module scan_shift_ordesa_llc;

  logic        clock;
  logic        scan_en;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  scan_shift_driver #(.CHAINS(21)) u_driver (
    .clock    (clock),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Run both clocks from the shift clock and hold every functional input low
  ordesa_llc u_top (
    .core_clk    (clock),
    .mem_clk     (clock),
    .core_rst_n  (1'b0),
    .mem_rst_n   (1'b0),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (8'd0),
    .req_ready   (),
    .req_write   (8'd0),
    .req_addr    (256'd0),
    .req_wdata   (512'd0),
    .req_wstrb   (64'd0),
    .req_tag     (32'd0),
    .rsp_valid   (),
    .rsp_error   (),
    .rsp_data    (),
    .rsp_tag     (),
    .axi_awvalid (),
    .axi_awready (1'b0),
    .axi_awid    (),
    .axi_awaddr  (),
    .axi_awlen   (),
    .axi_awsize  (),
    .axi_awburst (),
    .axi_wvalid  (),
    .axi_wready  (1'b0),
    .axi_wdata   (),
    .axi_wstrb   (),
    .axi_wlast   (),
    .axi_bvalid  (1'b0),
    .axi_bready  (),
    .axi_bid     (4'd0),
    .axi_bresp   (2'd0),
    .axi_arvalid (),
    .axi_arready (1'b0),
    .axi_arid    (),
    .axi_araddr  (),
    .axi_arlen   (),
    .axi_arsize  (),
    .axi_arburst (),
    .axi_rvalid  (1'b0),
    .axi_rready  (),
    .axi_rid     (4'd0),
    .axi_rdata   (128'd0),
    .axi_rresp   (2'd0),
    .axi_rlast   (1'b0)
  );

endmodule
