// AXI4 DRAM model for the testbench

`timescale 1ns/1ps

module axi_dram_model
  import ordesa_llc_tb_pkg::*;
(
  input  logic         mem_clk,
  input  logic         mem_rst_n,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);

  typedef struct {
    bit [3:0]  id;
    bit [31:0] addr;
    int        beat;
    longint    due;
    longint    accepted;
    int        epoch;
  } read_burst_t;

  typedef struct {
    bit [3:0]  id;
    bit [31:0] addr;
    int        epoch;
  } write_command_t;

  typedef struct {
    bit [3:0]  id;
    bit [31:0] addr;
    longint    due;
    longint    last_beat;
    int        epoch;
  } write_response_t;

  read_burst_t     read_bursts[$];
  write_command_t  write_commands[$];
  bit [127:0]      write_beats[$];
  bit              write_lasts[$];
  write_response_t write_responses[$];

  longint mem_cycle = 0;
  bit     dram_trace = $test$plusargs("dram_trace");
  int     aw_wait = 0;
  int     w_wait = 0;
  int     ar_wait = 0;
  longint last_w_beat = 0;
  int     current_read = -1;

  // Payloads held from a cycle with VALID high and READY low
  bit         aw_stalled;
  bit [3:0]   aw_stalled_id;
  bit [31:0]  aw_stalled_addr;
  bit         w_stalled;
  bit [127:0] w_stalled_data;
  bit         w_stalled_last;
  bit         ar_stalled;
  bit [3:0]   ar_stalled_id;
  bit [31:0]  ar_stalled_addr;

  function automatic bit read_id_open(bit [3:0] id);
    foreach (read_bursts[i])
      if (read_bursts[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic bit write_id_open(bit [3:0] id);
    foreach (write_commands[i])
      if (write_commands[i].id == id)
        return 1;
    foreach (write_responses[i])
      if (write_responses[i].id == id)
        return 1;
    return 0;
  endfunction

  function automatic longint delay(int unsigned base, int unsigned jitter);
    return mem_cycle + base + random_below(jitter + 1);
  endfunction

  function automatic bit [127:0] read_beat(bit [31:0] line_addr, int beat);
    bit [28:0] index;
    index = {line_addr[31:6], 3'b000} + 29'(2 * beat);
    return {dram_read_word(index + 1), dram_read_word(index)};
  endfunction

  // Write a whole line once its command and four beats are in
  function automatic void retire_write();
    write_command_t  command;
    write_response_t response;
    bit [28:0]       index;
    command = write_commands.pop_front();
    for (int beat = 0; beat < 4; beat++) begin
      bit [127:0] data;
      bit         last;
      data = write_beats.pop_front();
      last = write_lasts.pop_front();
      if (last != (beat == 3))
        dram_report($sformatf("AXI WLAST %0d on beat %0d of the burst to %08h", last, beat, command.addr));
      index = {command.addr[31:6], 3'b000} + 29'(2 * beat);
      dram_words[index] = data[63:0];
      dram_words[index + 1] = data[127:64];
    end
    response.id = command.id;
    response.addr = command.addr;
    response.epoch = command.epoch;
    response.due = delay(dram_write_delay, dram_write_jitter);
    response.last_beat = last_w_beat;
    if (dram_trace)
      $display("DRAM %0d W burst done id %0d addr %08h", mem_cycle, command.id, command.addr);
    write_responses.push_back(response);
    dram_write_bursts++;
  endfunction

  // A line is held at most once in the banks, so no two transactions of one
  // line are open together, and a line is not read before its writeback's B
  function automatic bit line_read_open(bit [31:0] addr);
    foreach (read_bursts[i])
      if (read_bursts[i].addr[31:6] == addr[31:6] && read_bursts[i].epoch == dram_epoch)
        return 1;
    return 0;
  endfunction

  function automatic bit line_write_open(bit [31:0] addr);
    foreach (write_commands[i])
      if (write_commands[i].addr[31:6] == addr[31:6] && write_commands[i].epoch == dram_epoch)
        return 1;
    foreach (write_responses[i])
      if (write_responses[i].addr[31:6] == addr[31:6] && write_responses[i].epoch == dram_epoch)
        return 1;
    return 0;
  endfunction

  function automatic int pick_read();
    int candidates[$];
    if (dram_r_hold)
      return -1;
    foreach (read_bursts[i])
      if (read_bursts[i].due <= mem_cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    if (dram_newest_first)
      return candidates[candidates.size() - 1];
    if (!dram_interleave)
      return candidates[0];
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic void note_wait(ref int wait_count, input logic valid, input logic ready);
    if (valid === 1'b1) begin
      wait_count++;
      if (ready) begin
        if (wait_count > int'(dram_max_ready_wait))
          dram_max_ready_wait = wait_count;
        wait_count = 0;
      end
    end else begin
      wait_count = 0;
    end
  endfunction

  function automatic int pick_write_response();
    int candidates[$];
    if (dram_b_hold)
      return -1;
    foreach (write_responses[i])
      if (write_responses[i].due <= mem_cycle)
        candidates.push_back(i);
    if (candidates.size() == 0)
      return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  function automatic void reset_state();
    read_bursts.delete();
    write_commands.delete();
    write_beats.delete();
    write_lasts.delete();
    write_responses.delete();
    current_read = -1;
    aw_stalled = 0;
    aw_wait = 0;
    w_wait = 0;
    ar_wait = 0;
    w_stalled = 0;
    ar_stalled = 0;
    dram_reads_open = 0;
    dram_writes_open = 0;
  endfunction

  initial begin
    axi_awready = 0;
    axi_wready = 0;
    axi_arready = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
  end

  // Check that no VALID is offered while the mem reset pin is low
  always @(posedge mem_clk or negedge mem_clk) begin
    if (!mem_rst_n && (axi_awvalid === 1'b1 || axi_wvalid === 1'b1 || axi_arvalid === 1'b1))
      dram_report($sformatf("AXI VALID high while mem_rst_n is low (aw %b w %b ar %b)",
                            axi_awvalid, axi_wvalid, axi_arvalid));
  end

  // Check R and B READY: low while the mem reset pin is low, and equal in
  // every cycle, since one rule governs both
  always @(posedge mem_clk or negedge mem_clk) begin
    if (!mem_rst_n && (axi_rready !== 1'b0 || axi_bready !== 1'b0))
      dram_report($sformatf("AXI RREADY %b BREADY %b while mem_rst_n is low", axi_rready, axi_bready));
  end

  always @(posedge mem_clk) begin
    if (mem_rst_n && axi_rready !== axi_bready)
      dram_report($sformatf("AXI RREADY %b and BREADY %b differ in mem_clk cycle %0d",
                            axi_rready, axi_bready, mem_cycle));
  end

  always @(posedge mem_clk) begin
    mem_cycle++;
    if (!mem_rst_n) begin
      reset_state();
      axi_awready <= 0;
      axi_wready <= 0;
      axi_arready <= 0;
      axi_bvalid <= 0;
      axi_rvalid <= 0;
    end else begin
      // Check held payloads
      if (aw_stalled && (axi_awvalid !== 1'b1 || axi_awid !== aw_stalled_id || axi_awaddr !== aw_stalled_addr))
        dram_report("AXI AW dropped or changed before AWREADY");
      if (w_stalled && (axi_wvalid !== 1'b1 || axi_wdata !== w_stalled_data || axi_wlast !== w_stalled_last))
        dram_report("AXI W dropped or changed before WREADY");
      if (ar_stalled && (axi_arvalid !== 1'b1 || axi_arid !== ar_stalled_id || axi_araddr !== ar_stalled_addr))
        dram_report("AXI AR dropped or changed before ARREADY");
      aw_stalled = axi_awvalid === 1'b1 && !axi_awready;
      aw_stalled_id = axi_awid;
      aw_stalled_addr = axi_awaddr;
      w_stalled = axi_wvalid === 1'b1 && !axi_wready;
      w_stalled_data = axi_wdata;
      w_stalled_last = axi_wlast;
      ar_stalled = axi_arvalid === 1'b1 && !axi_arready;
      ar_stalled_id = axi_arid;
      ar_stalled_addr = axi_araddr;

      // Track the longest wait for READY
      note_wait(aw_wait, axi_awvalid, axi_awready);
      note_wait(w_wait, axi_wvalid, axi_wready);
      note_wait(ar_wait, axi_arvalid, axi_arready);

      // Take a read command
      if (axi_arvalid === 1'b1 && axi_arready) begin
        read_burst_t burst;
        if (axi_arlen !== 8'd3 || axi_arsize !== 3'b100 || axi_arburst !== 2'b01 || axi_araddr[5:0] !== 6'd0)
          dram_report($sformatf("AXI AR with len %0d size %0d burst %0d addr %08h",
                                axi_arlen, axi_arsize, axi_arburst, axi_araddr));
        if (read_id_open(axi_arid))
          dram_report($sformatf("AXI ARID %0d reused while its burst is open", axi_arid));
        if (line_read_open(axi_araddr))
          dram_report($sformatf("AXI AR for line %08h while a read of that line is open", axi_araddr));
        if (line_write_open(axi_araddr))
          dram_report($sformatf("AXI AR for line %08h before the B response of its writeback", axi_araddr));
        burst.epoch = dram_epoch;
        burst.id = axi_arid;
        burst.addr = axi_araddr;
        if (dram_trace)
          $display("DRAM %0d AR id %0d addr %08h", mem_cycle, axi_arid, axi_araddr);
        burst.beat = 0;
        burst.due = delay(dram_read_delay, dram_read_jitter);
        burst.accepted = mem_cycle;
        read_bursts.push_back(burst);
        if (dram_reads_by_line.exists(axi_araddr[31:6]))
          dram_reads_by_line[axi_araddr[31:6]]++;
        else
          dram_reads_by_line[axi_araddr[31:6]] = 1;
        dram_read_bursts++;
      end

      // Take a write command
      if (axi_awvalid === 1'b1 && axi_awready) begin
        write_command_t command;
        if (axi_awlen !== 8'd3 || axi_awsize !== 3'b100 || axi_awburst !== 2'b01 || axi_awaddr[5:0] !== 6'd0)
          dram_report($sformatf("AXI AW with len %0d size %0d burst %0d addr %08h",
                                axi_awlen, axi_awsize, axi_awburst, axi_awaddr));
        if (write_id_open(axi_awid))
          dram_report($sformatf("AXI AWID %0d reused while its burst is open", axi_awid));
        if (line_read_open(axi_awaddr))
          dram_report($sformatf("AXI AW for line %08h while a read of that line is open", axi_awaddr));
        if (line_write_open(axi_awaddr))
          dram_report($sformatf("AXI AW for line %08h while another writeback of it is open", axi_awaddr));
        if (!dram_line_written.exists(axi_awaddr[31:6]))
          dram_report($sformatf("AXI AW for line %08h, which no write has reached", axi_awaddr));
        command.epoch = dram_epoch;
        if (dram_writes_by_line.exists(axi_awaddr[31:6]))
          dram_writes_by_line[axi_awaddr[31:6]]++;
        else
          dram_writes_by_line[axi_awaddr[31:6]] = 1;
        command.id = axi_awid;
        command.addr = axi_awaddr;
        if (dram_trace)
          $display("DRAM %0d AW id %0d addr %08h", mem_cycle, axi_awid, axi_awaddr);
        write_commands.push_back(command);
      end

      // Take a write beat
      if (axi_wvalid === 1'b1 && axi_wready) begin
        if (axi_wstrb !== 16'hFFFF)
          dram_report($sformatf("AXI WSTRB %04h is not all ones", axi_wstrb));
        write_beats.push_back(axi_wdata);
        last_w_beat = mem_cycle;
        write_lasts.push_back(axi_wlast);
      end
      while (write_commands.size() > 0 && write_beats.size() >= 4)
        retire_write();

      // Finish a write response
      if (axi_bvalid && axi_bready === 1'b1) begin
        foreach (write_responses[i])
          if (write_responses[i].id == axi_bid) begin
            if (dram_trace)
              $display("DRAM %0d B id %0d", mem_cycle, axi_bid);
            if (mem_cycle - write_responses[i].last_beat > longint'(dram_max_write_time))
              dram_max_write_time = int'(mem_cycle - write_responses[i].last_beat);
            write_responses.delete(i);
            break;
          end
        axi_bvalid <= 0;
      end

      // Finish a read beat
      if (axi_rvalid && axi_rready === 1'b1) begin
        read_bursts[current_read].beat++;
        if (read_bursts[current_read].beat == 4) begin
          if (mem_cycle - read_bursts[current_read].accepted > longint'(dram_max_read_time))
            dram_max_read_time = int'(mem_cycle - read_bursts[current_read].accepted);
          read_bursts.delete(current_read);
        end
        current_read = -1;
        axi_rvalid <= 0;
      end

      // Offer a read beat
      if (!(axi_rvalid && axi_rready !== 1'b1) && current_read < 0 &&
          random_below(100) >= dram_beat_gap_pct) begin
        current_read = pick_read();
        if (current_read >= 0) begin
          read_burst_t burst;
          burst = read_bursts[current_read];
          foreach (read_bursts[i])
            if (i != current_read && read_bursts[i].beat != 0) begin
              dram_interleaved++;
              break;
            end
          axi_rvalid <= 1;
          axi_rid <= burst.id;
          axi_rdata <= read_beat(burst.addr, burst.beat);
          axi_rlast <= burst.beat == 3;
          if (dram_slverr_on && burst.addr[31:6] == dram_slverr_line[31:6] && burst.beat == 1) begin
            axi_rresp <= 2'b10;
            dram_slverr_sent++;
          end else begin
            axi_rresp <= 2'b00;
          end
        end
      end

      // Offer a write response
      if (!(axi_bvalid && axi_bready !== 1'b1)) begin
        int choice;
        choice = pick_write_response();
        if (choice >= 0) begin
          write_responses[choice].due = 64'h7FFF_FFFF_FFFF_FFFF;
          axi_bvalid <= 1;
          axi_bid <= write_responses[choice].id;
          axi_bresp <= 2'b00;
        end
      end

      // Draw the ready signals
      axi_awready <= random_below(100) < dram_ready_pct;
      axi_wready <= random_below(100) < dram_ready_pct;
      axi_arready <= !dram_ar_hold && random_below(100) < dram_ready_pct;

      dram_reads_open = read_bursts.size();
      dram_writes_open = write_commands.size() + write_responses.size();
    end
  end

endmodule
