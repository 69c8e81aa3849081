// Unknown-output check after reset

`timescale 1ns/1ps

module xcheck_tb;

  // A register takes a reset at the edge after the pin has passed the
  // two-flop synchronizer, so outputs are checked from the edge after that.
  // Pins that skip_reset leaves high are checked on the same schedule.
  localparam int RESET_EDGES      = 3;
  localparam int RESET_CYCLES     = 16;
  localparam int RUN_CYCLES       = 400;
  localparam int READY_TIMEOUT    = 2000;

  logic core_clk = 1'b0;
  logic mem_clk  = 1'b0;
  logic core_rst_n;
  logic mem_rst_n;

  always #0.5745 core_clk = ~core_clk;
  always #0.625  mem_clk  = ~mem_clk;

  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [7:0]   req_write = '0;
  logic [255:0] req_addr  = '0;
  logic [511:0] req_wdata = '0;
  logic [63:0]  req_wstrb = '0;
  logic [31:0]  req_tag   = '0;
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_error;
  logic [511:0] rsp_data;
  logic [31:0]  rsp_tag;
  logic [20:0]  scan_out;

  logic         axi_awvalid;
  logic         axi_awready = 1'b1;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready = 1'b1;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid = 1'b0;
  logic         axi_bready;
  logic [3:0]   axi_bid    = '0;
  logic [1:0]   axi_bresp  = '0;
  logic         axi_arvalid;
  logic         axi_arready = 1'b1;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [3:0]   axi_rid    = '0;
  logic [127:0] axi_rdata  = '0;
  logic [1:0]   axi_rresp  = '0;
  logic         axi_rlast  = 1'b0;

  ordesa_llc u_dut (
    .core_clk    (core_clk),
    .mem_clk     (mem_clk),
    .core_rst_n  (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (1'b0),
    .scan_in     (21'd0),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_write   (req_write),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_wstrb   (req_wstrb),
    .req_tag     (req_tag),
    .rsp_valid   (rsp_valid),
    .rsp_error   (rsp_error),
    .rsp_data    (rsp_data),
    .rsp_tag     (rsp_tag),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  // Take every command and data beat, and answer each read with four beats and each write with B
  logic [3:0]  read_ids[$];
  logic [31:0] read_addrs[$];
  logic [3:0]  write_ids[$];
  int          write_bursts = 0;
  int          read_beat = 0;
  int          read_commands = 0;
  int          write_commands = 0;

  always @(posedge mem_clk) begin
    if (axi_arvalid === 1'b1) begin
      read_ids.push_back(axi_arid);
      read_addrs.push_back(axi_araddr);
      read_commands++;
    end
    if (axi_awvalid === 1'b1) begin
      write_ids.push_back(axi_awid);
      write_commands++;
    end
    if (axi_wvalid === 1'b1 && axi_wlast === 1'b1)
      write_bursts++;

    // Retire the beat or response taken at this edge
    if (axi_rvalid && axi_rready === 1'b1) begin
      read_beat++;
      if (axi_rlast) begin
        void'(read_ids.pop_front());
        void'(read_addrs.pop_front());
        read_beat = 0;
      end
    end
    if (axi_bvalid && axi_bready === 1'b1) begin
      void'(write_ids.pop_front());
      write_bursts--;
    end

    // Offer the next beat and the next response
    axi_rvalid <= read_ids.size() > 0;
    axi_rlast  <= read_ids.size() > 0 && read_beat == 3;
    if (read_ids.size() > 0) begin
      axi_rid   <= read_ids[0];
      axi_rdata <= {4{read_addrs[0] + 32'(read_beat)}};
    end
    axi_bvalid <= write_ids.size() > 0 && write_bursts > 0;
    if (write_ids.size() > 0)
      axi_bid <= write_ids[0];
  end

  // Check the control outputs at every edge once each reset has passed its synchronizer
  int    core_edges = 0;
  int    mem_edges  = 0;
  int    responses  = 0;
  int    unknown_count[string];
  string first_seen[string];

  task automatic check_known(string name, logic [7:0] value, string clock_name, int edge_count);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        first_seen[name]    = $sformatf("%s edge %0d", clock_name, edge_count);
        $error("xcheck: %s is %b at %s edge %0d", name, value, clock_name, edge_count);
      end
      unknown_count[name]++;
    end
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > RESET_EDGES) begin
      check_known("req_ready", req_ready, "core_clk", core_edges);
      check_known("rsp_valid", rsp_valid, "core_clk", core_edges);
      check_known("rsp_error", rsp_error, "core_clk", core_edges);
    end
    if (!$isunknown(rsp_valid))
      responses += $countones(rsp_valid);
  end

  always @(posedge mem_clk) begin
    mem_edges++;
    if (mem_edges > RESET_EDGES) begin
      check_known("axi_awvalid", 8'(axi_awvalid), "mem_clk", mem_edges);
      check_known("axi_wvalid", 8'(axi_wvalid), "mem_clk", mem_edges);
      check_known("axi_wlast", 8'(axi_wlast), "mem_clk", mem_edges);
      check_known("axi_bready", 8'(axi_bready), "mem_clk", mem_edges);
      check_known("axi_arvalid", 8'(axi_arvalid), "mem_clk", mem_edges);
      check_known("axi_rready", 8'(axi_rready), "mem_clk", mem_edges);
    end
  end

  // Offer one request and wait for its handshake
  task automatic request(int port, bit write, logic [31:0] addr, logic [63:0] data, logic [3:0] tag);
    @(negedge core_clk);
    req_valid[port]             = 1'b1;
    req_write[port]             = write;
    req_addr[32*port+:32]       = addr;
    req_wdata[64*port+:64]      = data;
    req_wstrb[8*port+:8]        = write ? 8'hFF : 8'h00;
    req_tag[4*port+:4]          = tag;
    do
      @(posedge core_clk);
    while (req_ready[port] !== 1'b1);
    @(negedge core_clk);
    req_valid[port] = 1'b0;
    $display("xcheck: requester %0d %s 0x%08h accepted", port, write ? "write" : "read", addr);
  endtask

  // Apply both resets unless +skip_reset=core or +skip_reset=mem leaves one high
  string skip;
  int    waited;

  initial begin
    if (!$value$plusargs("skip_reset=%s", skip))
      skip = "";
    if (skip != "" && skip != "core" && skip != "mem")
      $fatal(1, "xcheck: +skip_reset takes core or mem, not %s", skip);
    core_rst_n = skip == "core";
    mem_rst_n  = skip == "mem";
    if (skip != "")
      $display("xcheck: %s reset left unapplied", skip);

    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    mem_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    $display("xcheck: resets released at %0t", $time);

    // Wait for the banks' tag sweep
    waited = 0;
    while (req_ready !== 8'hFF && waited < READY_TIMEOUT) begin
      @(posedge core_clk);
      waited++;
    end
    if (req_ready !== 8'hFF)
      $error("xcheck: req_ready is %b %0d cycles after reset", req_ready, waited);
    else
      $display("xcheck: req_ready high %0d cycles after reset", waited);

    // Idle, then a few accesses, among them a dirty line's eviction
    repeat (40) @(posedge core_clk);
    if (req_ready === 8'hFF) begin
      request(0, 1'b1, 32'h0000_0000, 64'h0123_4567_89AB_CDEF, 4'd1);
      request(3, 1'b0, 32'h0000_0040, 64'd0, 4'd2);
      request(5, 1'b1, 32'h0000_0088, 64'h1111_2222_3333_4444, 4'd3);
      request(7, 1'b0, 32'h0000_00C0, 64'd0, 4'd4);
      request(0, 1'b0, 32'h0000_2000, 64'd0, 4'd5);
      request(0, 1'b0, 32'h0000_0000, 64'd0, 4'd6);
    end

    repeat (RUN_CYCLES - 40) @(posedge core_clk);
    $display("xcheck: %0d core_clk and %0d mem_clk edges, %0d responses, %0d AR and %0d AW commands",
             core_edges, mem_edges, responses, read_commands, write_commands);
    if (responses != 6)
      $error("xcheck: %0d responses to 6 requests", responses);
    foreach (unknown_count[name])
      $display("xcheck: UNKNOWN %s at %0d sampled edges, first at %s", name, unknown_count[name], first_seen[name]);
    if (unknown_count.size() > 0)
      $error("xcheck: %0d control outputs were unknown after reset", unknown_count.size());
    else
      $display("xcheck: no unknown control output");
    $display("XCHECK %s", unknown_count.size() > 0 || responses != 6 ? "FAIL" : "PASS");
    $finish;
  end

endmodule
