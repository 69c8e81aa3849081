// Ordesa-LLC top level

module ordesa_llc (
  input  logic         core_clk,
  input  logic         mem_clk,
  input  logic         core_rst_n,
  input  logic         mem_rst_n,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out,

  input  logic [7:0]   req_valid,
  output logic [7:0]   req_ready,
  input  logic [7:0]   req_write,
  input  logic [255:0] req_addr,
  input  logic [511:0] req_wdata,
  input  logic [63:0]  req_wstrb,
  input  logic [31:0]  req_tag,
  output logic [7:0]   rsp_valid,
  output logic [7:0]   rsp_error,
  output logic [511:0] rsp_data,
  output logic [31:0]  rsp_tag,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [3:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [3:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [3:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [3:0]   axi_rid,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // Resets and the FIFO clear handshake
  logic         core_logic_rst_n;
  logic         bank_rst_n;
  logic         core_run;
  logic         core_fifo_clear;
  logic         mem_abort;
  logic         mem_logic_rst_n;
  logic         mem_run;
  logic         mem_flush;
  logic         mem_fifo_clear;
  logic         flush_done;

  // Slot table and configuration
  logic [7:0]   port_grant_next_valid;
  logic [15:0]  port_grant_next_bank;
  logic [3:0]   bank_grant_valid;
  logic [11:0]  bank_grant_owner;
  logic         shadow_write;
  logic [3:0]   shadow_entry;
  logic [15:0]  shadow_data;
  logic         commit;
  logic         commit_pending;
  logic         shadow_complete;
  logic [63:0]  way_mask;
  logic [63:0]  budget;
  logic [15:0]  budget_period;
  logic [11:0]  inject;
  logic         config_valid;
  logic         config_error;
  logic [3:0]   config_tag;

  // Ports and crossbars
  logic [3:0]   bank_ready;
  logic [3:0]   bank_ready_land;
  logic         banks_ready;
  logic [7:0]   pop;
  logic [7:0]   head_write;
  logic [7:0]   head_config;
  logic [231:0] head_addr;
  logic [511:0] head_wdata;
  logic [63:0]  head_wstrb;
  logic [31:0]  head_tag;
  logic [31:0]  outstanding_clear;
  logic [7:0]   response_valid;
  logic [7:0]   response_error;
  logic [511:0] response_data;
  logic [31:0]  response_tag;
  logic [3:0]   slot_valid;
  logic [11:0]  slot_owner;
  logic [3:0]   bank_req_valid;
  logic [3:0]   bank_req_write;
  logic [115:0] bank_req_addr;
  logic [255:0] bank_req_wdata;
  logic [31:0]  bank_req_wstrb;
  logic [15:0]  bank_req_tag;
  logic [3:0]   hit_valid;
  logic [11:0]  hit_owner;
  logic [3:0]   bank_rsp_valid;
  logic [11:0]  bank_rsp_owner;
  logic [3:0]   bank_rsp_error;
  logic [255:0] bank_rsp_data;
  logic [15:0]  bank_rsp_tag;

  // Memory side of the banks
  logic [31:0]  miss_offer;
  logic [31:0]  wb_offer;
  logic [3:0]   mem_grant;
  logic         mem_grant_write;
  logic [2:0]   mem_grant_owner;
  logic [3:0]   mem_flit_valid;
  logic [511:0] mem_flit;
  logic [3:0]   fill_valid;
  logic [1:0]   fill_entry;
  logic [127:0] fill_data;
  logic         fill_last;
  logic         fill_error;
  logic [3:0]   wb_done_valid;
  logic [1:0]   wb_done_entry;
  logic         wb_done_error;

  // FIFOs
  logic         flit_write;
  logic [127:0] flit_write_data;
  logic [7:0]   flit_write_used;
  logic         flit_read;
  logic [127:0] flit_read_data;
  logic [7:0]   flit_available;
  logic         r_write;
  logic         r_info_write;
  logic [5:0]   r_info_in;
  logic [7:0]   r_data_used;
  logic [4:0]   r_info_used;
  logic         r_read;
  logic [5:0]   r_info_out;
  logic [7:0]   r_data_available;
  logic [4:0]   r_info_available;
  logic         b_write;
  logic [4:0]   b_info_in;
  logic         b_read;
  logic [4:0]   b_info_out;
  logic [3:0]   b_available;

  top_reset_control u_reset_control (
    .core_clk        (core_clk),
    .mem_clk         (mem_clk),
    .core_rst_pin_n  (core_rst_n),
    .mem_rst_pin_n   (mem_rst_n),
    .flush_done      (flush_done),
    .core_rst_n      (core_logic_rst_n),
    .bank_rst_n      (bank_rst_n),
    .core_run        (core_run),
    .core_fifo_clear (core_fifo_clear),
    .mem_abort       (mem_abort),
    .mem_rst_n       (mem_logic_rst_n),
    .mem_run         (mem_run),
    .mem_flush       (mem_flush),
    .mem_fifo_clear  (mem_fifo_clear)
  );

  // Wait for every bank's tag sweep
  always_ff @(posedge core_clk) begin
    if (!core_logic_rst_n) begin
      bank_ready_land <= '0;
      banks_ready     <= 1'b0;
    end else begin
      bank_ready_land <= bank_ready;
      banks_ready     <= &bank_ready_land;
    end
  end

  // Requester ports
  for (genvar i = 0; i < 8; i++) begin : g_port
    top_requester_port #(
      .PORT (i)
    ) u_port (
      .clk               (core_clk),
      .rst_n             (core_logic_rst_n),
      .rst_pin_n         (core_rst_n),
      .scan_en           (scan_en),
      .banks_ready       (banks_ready),
      .req_valid         (req_valid[i]),
      .req_ready         (req_ready[i]),
      .req_write         (req_write[i]),
      .req_addr          (req_addr[32*i+:32]),
      .req_wdata         (req_wdata[64*i+:64]),
      .req_wstrb         (req_wstrb[8*i+:8]),
      .req_tag           (req_tag[4*i+:4]),
      .rsp_valid         (rsp_valid[i]),
      .rsp_error         (rsp_error[i]),
      .rsp_data          (rsp_data[64*i+:64]),
      .rsp_tag           (rsp_tag[4*i+:4]),
      .grant_next_valid  (port_grant_next_valid[i]),
      .grant_next_bank   (port_grant_next_bank[2*i+:2]),
      .outstanding_clear (outstanding_clear[4*i+:4]),
      .pop               (pop[i]),
      .head_write        (head_write[i]),
      .head_config       (head_config[i]),
      .head_addr         (head_addr[29*i+:29]),
      .head_wdata        (head_wdata[64*i+:64]),
      .head_wstrb        (head_wstrb[8*i+:8]),
      .head_tag          (head_tag[4*i+:4]),
      .response_valid    (response_valid[i]),
      .response_error    (response_error[i]),
      .response_data     (response_data[64*i+:64]),
      .response_tag      (response_tag[4*i+:4])
    );
  end

  top_slot_table u_slot_table (
    .clk                   (core_clk),
    .rst_n                 (core_logic_rst_n),
    .run                   (banks_ready),
    .shadow_write          (shadow_write),
    .shadow_entry          (shadow_entry),
    .shadow_data           (shadow_data),
    .commit                (commit),
    .commit_pending        (commit_pending),
    .shadow_complete       (shadow_complete),
    .port_grant_next_valid (port_grant_next_valid),
    .port_grant_next_bank  (port_grant_next_bank),
    .bank_grant_valid      (bank_grant_valid),
    .bank_grant_owner      (bank_grant_owner)
  );

  // Configuration packets pop from port 0 and never reach a bank
  top_config u_config (
    .clk             (core_clk),
    .rst_n           (core_logic_rst_n),
    .packet_valid    (pop[0] & head_config[0]),
    .packet_offset   (head_addr[12:0]),
    .packet_data     (head_wdata[15:0]),
    .packet_tag      (head_tag[3:0]),
    .shadow_complete (shadow_complete),
    .commit_pending  (commit_pending),
    .shadow_write    (shadow_write),
    .shadow_entry    (shadow_entry),
    .shadow_data     (shadow_data),
    .commit          (commit),
    .way_mask        (way_mask),
    .budget          (budget),
    .budget_period   (budget_period),
    .inject          (inject),
    .response_valid  (config_valid),
    .response_error  (config_error),
    .response_tag    (config_tag)
  );

  top_request_crossbar u_request_crossbar (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .scan_en     (scan_en),
    .grant_valid (bank_grant_valid),
    .grant_owner (bank_grant_owner),
    .pop         (pop),
    .head_write  (head_write),
    .head_config (head_config),
    .head_addr   (head_addr),
    .head_wdata  (head_wdata),
    .head_wstrb  (head_wstrb),
    .head_tag    (head_tag),
    .slot_valid  (slot_valid),
    .slot_owner  (slot_owner),
    .req_valid   (bank_req_valid),
    .req_write   (bank_req_write),
    .req_addr    (bank_req_addr),
    .req_wdata   (bank_req_wdata),
    .req_wstrb   (bank_req_wstrb),
    .req_tag     (bank_req_tag)
  );

  top_response_crossbar u_response_crossbar (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .scan_en           (scan_en),
    .slot_valid        (slot_valid),
    .slot_owner        (slot_owner),
    .hit_valid         (hit_valid),
    .hit_owner         (hit_owner),
    .bank_rsp_valid    (bank_rsp_valid),
    .bank_rsp_owner    (bank_rsp_owner),
    .bank_rsp_error    (bank_rsp_error),
    .bank_rsp_data     (bank_rsp_data),
    .bank_rsp_tag      (bank_rsp_tag),
    .config_valid      (config_valid),
    .config_error      (config_error),
    .config_tag        (config_tag),
    .response_valid    (response_valid),
    .response_error    (response_error),
    .response_data     (response_data),
    .response_tag      (response_tag),
    .outstanding_clear (outstanding_clear)
  );

  // Banks
  llc_bank u_bank0 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8:5]),
    .scan_out        (scan_out[8:5]),
    .bank_ready      (bank_ready[0]),
    .cfg_way_mask    (way_mask),
    .cfg_inject      (inject[2:0]),
    .slot_valid      (slot_valid[0]),
    .slot_owner      (slot_owner[2:0]),
    .req_valid       (bank_req_valid[0]),
    .req_write       (bank_req_write[0]),
    .req_addr        (bank_req_addr[28:0]),
    .req_wdata       (bank_req_wdata[63:0]),
    .req_wstrb       (bank_req_wstrb[7:0]),
    .req_tag         (bank_req_tag[3:0]),
    .hit_valid       (hit_valid[0]),
    .hit_owner       (hit_owner[2:0]),
    .rsp_valid       (bank_rsp_valid[0]),
    .rsp_owner       (bank_rsp_owner[2:0]),
    .rsp_error       (bank_rsp_error[0]),
    .rsp_data        (bank_rsp_data[63:0]),
    .rsp_tag         (bank_rsp_tag[3:0]),
    .miss_offer      (miss_offer[7:0]),
    .wb_offer        (wb_offer[7:0]),
    .mem_grant       (mem_grant[0]),
    .mem_grant_write (mem_grant_write),
    .mem_grant_owner (mem_grant_owner),
    .mem_flit_valid  (mem_flit_valid[0]),
    .mem_flit        (mem_flit[127:0]),
    .fill_valid      (fill_valid[0]),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .wb_done_valid   (wb_done_valid[0]),
    .wb_done_entry   (wb_done_entry),
    .wb_done_error   (wb_done_error),
    .mem_abort       (mem_abort)
  );

  llc_bank u_bank1 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[12:9]),
    .scan_out        (scan_out[12:9]),
    .bank_ready      (bank_ready[1]),
    .cfg_way_mask    (way_mask),
    .cfg_inject      (inject[5:3]),
    .slot_valid      (slot_valid[1]),
    .slot_owner      (slot_owner[5:3]),
    .req_valid       (bank_req_valid[1]),
    .req_write       (bank_req_write[1]),
    .req_addr        (bank_req_addr[57:29]),
    .req_wdata       (bank_req_wdata[127:64]),
    .req_wstrb       (bank_req_wstrb[15:8]),
    .req_tag         (bank_req_tag[7:4]),
    .hit_valid       (hit_valid[1]),
    .hit_owner       (hit_owner[5:3]),
    .rsp_valid       (bank_rsp_valid[1]),
    .rsp_owner       (bank_rsp_owner[5:3]),
    .rsp_error       (bank_rsp_error[1]),
    .rsp_data        (bank_rsp_data[127:64]),
    .rsp_tag         (bank_rsp_tag[7:4]),
    .miss_offer      (miss_offer[15:8]),
    .wb_offer        (wb_offer[15:8]),
    .mem_grant       (mem_grant[1]),
    .mem_grant_write (mem_grant_write),
    .mem_grant_owner (mem_grant_owner),
    .mem_flit_valid  (mem_flit_valid[1]),
    .mem_flit        (mem_flit[255:128]),
    .fill_valid      (fill_valid[1]),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .wb_done_valid   (wb_done_valid[1]),
    .wb_done_entry   (wb_done_entry),
    .wb_done_error   (wb_done_error),
    .mem_abort       (mem_abort)
  );

  llc_bank u_bank2 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16:13]),
    .scan_out        (scan_out[16:13]),
    .bank_ready      (bank_ready[2]),
    .cfg_way_mask    (way_mask),
    .cfg_inject      (inject[8:6]),
    .slot_valid      (slot_valid[2]),
    .slot_owner      (slot_owner[8:6]),
    .req_valid       (bank_req_valid[2]),
    .req_write       (bank_req_write[2]),
    .req_addr        (bank_req_addr[86:58]),
    .req_wdata       (bank_req_wdata[191:128]),
    .req_wstrb       (bank_req_wstrb[23:16]),
    .req_tag         (bank_req_tag[11:8]),
    .hit_valid       (hit_valid[2]),
    .hit_owner       (hit_owner[8:6]),
    .rsp_valid       (bank_rsp_valid[2]),
    .rsp_owner       (bank_rsp_owner[8:6]),
    .rsp_error       (bank_rsp_error[2]),
    .rsp_data        (bank_rsp_data[191:128]),
    .rsp_tag         (bank_rsp_tag[11:8]),
    .miss_offer      (miss_offer[23:16]),
    .wb_offer        (wb_offer[23:16]),
    .mem_grant       (mem_grant[2]),
    .mem_grant_write (mem_grant_write),
    .mem_grant_owner (mem_grant_owner),
    .mem_flit_valid  (mem_flit_valid[2]),
    .mem_flit        (mem_flit[383:256]),
    .fill_valid      (fill_valid[2]),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .wb_done_valid   (wb_done_valid[2]),
    .wb_done_entry   (wb_done_entry),
    .wb_done_error   (wb_done_error),
    .mem_abort       (mem_abort)
  );

  llc_bank u_bank3 (
    .core_clk        (core_clk),
    .core_rst_n      (bank_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in[20:17]),
    .scan_out        (scan_out[20:17]),
    .bank_ready      (bank_ready[3]),
    .cfg_way_mask    (way_mask),
    .cfg_inject      (inject[11:9]),
    .slot_valid      (slot_valid[3]),
    .slot_owner      (slot_owner[11:9]),
    .req_valid       (bank_req_valid[3]),
    .req_write       (bank_req_write[3]),
    .req_addr        (bank_req_addr[115:87]),
    .req_wdata       (bank_req_wdata[255:192]),
    .req_wstrb       (bank_req_wstrb[31:24]),
    .req_tag         (bank_req_tag[15:12]),
    .hit_valid       (hit_valid[3]),
    .hit_owner       (hit_owner[11:9]),
    .rsp_valid       (bank_rsp_valid[3]),
    .rsp_owner       (bank_rsp_owner[11:9]),
    .rsp_error       (bank_rsp_error[3]),
    .rsp_data        (bank_rsp_data[255:192]),
    .rsp_tag         (bank_rsp_tag[15:12]),
    .miss_offer      (miss_offer[31:24]),
    .wb_offer        (wb_offer[31:24]),
    .mem_grant       (mem_grant[3]),
    .mem_grant_write (mem_grant_write),
    .mem_grant_owner (mem_grant_owner),
    .mem_flit_valid  (mem_flit_valid[3]),
    .mem_flit        (mem_flit[511:384]),
    .fill_valid      (fill_valid[3]),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_last       (fill_last),
    .fill_error      (fill_error),
    .wb_done_valid   (wb_done_valid[3]),
    .wb_done_entry   (wb_done_entry),
    .wb_done_error   (wb_done_error),
    .mem_abort       (mem_abort)
  );

  // Top chains are stitched after placement
  assign scan_out[4:0] = '0;

  // Memory request scheduler; it waits until the banks have seen mem_abort fall
  top_scheduler u_scheduler (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .scan_en           (scan_en),
    .run               (core_run & ~mem_abort),
    .fifo_clear        (core_fifo_clear),
    .budget            (budget),
    .budget_period     (budget_period),
    .miss_offer        (miss_offer),
    .wb_offer          (wb_offer),
    .mem_grant         (mem_grant),
    .mem_grant_write   (mem_grant_write),
    .mem_grant_owner   (mem_grant_owner),
    .flit_valid        (mem_flit_valid),
    .flit              (mem_flit),
    .fifo_used         (flit_write_used),
    .fifo_write        (flit_write),
    .fifo_write_data   (flit_write_data)
  );

  // Core to mem: AR, AW and W flits
  top_async_fifo u_request_fifo (
    .write_clk          (core_clk),
    .write_clear        (core_fifo_clear),
    .write_run          (core_run),
    .write_enable       (flit_write),
    .write_data         (flit_write_data),
    .write_used         (flit_write_used),
    .read_clk           (mem_clk),
    .read_clear         (mem_fifo_clear),
    .read_run           (mem_run | mem_flush),
    .read_enable        (flit_read),
    .read_data          (flit_read_data),
    .read_available     (flit_available)
  );

  // Mem to core: R data, with R and B IDs in flop FIFOs beside it
  top_async_fifo u_refill_fifo (
    .write_clk          (mem_clk),
    .write_clear        (mem_fifo_clear),
    .write_run          (mem_run),
    .write_enable       (r_write),
    .write_data         (axi_rdata),
    .write_used         (r_data_used),
    .read_clk           (core_clk),
    .read_clear         (core_fifo_clear),
    .read_run           (core_run),
    .read_enable        (r_read),
    .read_data          (fill_data),
    .read_available     (r_data_available)
  );

  top_async_flop_fifo #(
    .WIDTH      (6),
    .ADDR_WIDTH (4)
  ) u_refill_info_fifo (
    .write_clk      (mem_clk),
    .write_clear    (mem_fifo_clear),
    .write_run      (mem_run),
    .write_enable   (r_info_write),
    .write_data     (r_info_in),
    .write_used     (r_info_used),
    .read_clk       (core_clk),
    .read_clear     (core_fifo_clear),
    .read_run       (core_run),
    .read_enable    (r_read),
    .read_data      (r_info_out),
    .read_available (r_info_available)
  );

  top_async_flop_fifo #(
    .WIDTH      (5),
    .ADDR_WIDTH (3)
  ) u_write_response_fifo (
    .write_clk      (mem_clk),
    .write_clear    (mem_fifo_clear),
    .write_run      (mem_run),
    .write_enable   (b_write),
    .write_data     (b_info_in),
    .write_used     (),
    .read_clk       (core_clk),
    .read_clear     (core_fifo_clear),
    .read_run       (core_run),
    .read_enable    (b_read),
    .read_data      (b_info_out),
    .read_available (b_available)
  );

  top_memory_return u_memory_return (
    .clk              (core_clk),
    .rst_n            (core_logic_rst_n),
    .run              (core_run),
    .r_info_available (r_info_available),
    .r_info           (r_info_out),
    .r_data_available (r_data_available),
    .r_read           (r_read),
    .b_available      (b_available),
    .b_info           (b_info_out),
    .b_read           (b_read),
    .fill_valid       (fill_valid),
    .fill_entry       (fill_entry),
    .fill_last        (fill_last),
    .fill_error       (fill_error),
    .wb_done_valid    (wb_done_valid),
    .wb_done_entry    (wb_done_entry),
    .wb_done_error    (wb_done_error)
  );

  // AXI manager on mem_clk
  top_axi_manager u_axi_manager (
    .clk            (mem_clk),
    .rst_n          (mem_logic_rst_n),
    .rst_pin_n      (mem_rst_n),
    .run            (mem_run),
    .flush          (mem_flush),
    .flush_done     (flush_done),
    .flit_available (flit_available),
    .flit_read      (flit_read),
    .flit_data      (flit_read_data),
    .r_data_used    (r_data_used),
    .r_info_used    (r_info_used),
    .r_write        (r_write),
    .r_info_write   (r_info_write),
    .r_info         (r_info_in),
    .b_write        (b_write),
    .b_info         (b_info_in),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_awid       (axi_awid),
    .axi_awaddr     (axi_awaddr),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_wdata      (axi_wdata),
    .axi_wlast      (axi_wlast),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_bid        (axi_bid),
    .axi_bresp      (axi_bresp),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_arid       (axi_arid),
    .axi_araddr     (axi_araddr),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast)
  );

  // Fixed burst shape: four beats of 16 bytes, INCR
  assign axi_awlen   = 8'd3;
  assign axi_awsize  = 3'b100;
  assign axi_awburst = 2'b01;
  assign axi_arlen   = 8'd3;
  assign axi_arsize  = 3'b100;
  assign axi_arburst = 2'b01;
  assign axi_wstrb   = '1;

endmodule
