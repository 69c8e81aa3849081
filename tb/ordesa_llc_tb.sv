// Ordesa-LLC top-level testbench

`timescale 1ns/1ps

module ordesa_llc_tb;
  import ordesa_llc_tb_pkg::*;

  localparam int REQUESTERS = 8;
  localparam int BANKS = 4;
  localparam int TAGS = 16;
  localparam int HIT_BOUND = 10;
  localparam int RESPONSE_CYCLE = 8;

  // The model decides pops this many cycles late, so that it knows whether
  // a read answered at slot + 8 was a hit before it reaches slot + 5.
  localparam int MODEL_LAG = 4;

  // Slot counter value in the first cycle req_ready is high after a core reset
  localparam int SLOT_AT_READY = 0;

  // FILL_LINES and the default table's slot distance, for the miss bound
  localparam int FILL_LINES = 2;
  localparam int SLOT_DISTANCE = 8;

  // The shadow table takes effect at the first cycle with counter 0 at or
  // after cycle 5 of the commit's slot
  localparam int COMMIT_EFFECT = 5;

  localparam int EXPECT_OK = 0;
  localparam int EXPECT_ERROR = 1;
  localparam int EXPECT_EITHER = 2;

  // Clocks and resets
  real    core_period = 1.149;
  real    mem_period = 1.25;
  logic   core_clk = 0;
  logic   mem_clk = 0;
  logic   core_rst_n = 0;
  logic   mem_rst_n = 0;
  logic   scan_en = 0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  // Requester ports
  logic [7:0]   req_valid = '0;
  logic [7:0]   req_ready;
  logic [7:0]   req_write = '0;
  logic [255:0] req_addr = '0;
  logic [511:0] req_wdata = '0;
  logic [63:0]  req_wstrb = '0;
  logic [31:0]  req_tag = '0;
  logic [7:0]   rsp_valid;
  logic [7:0]   rsp_error;
  logic [511:0] rsp_data;
  logic [31:0]  rsp_tag;

  // AXI port
  logic         axi_awvalid;
  logic         axi_awready;
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  ordesa_llc dut (
    .core_clk    (core_clk),
    .mem_clk     (mem_clk),
    .core_rst_n  (core_rst_n),
    .mem_rst_n   (mem_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  axi_dram_model dram (
    .mem_clk     (mem_clk),
    .mem_rst_n   (mem_rst_n),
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

  // Generate the clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real mem_phase;
    mem_phase = 0.37;
    void'($value$plusargs("mem_phase_ns=%f", mem_phase));
    #(mem_phase);
    forever begin
      #(mem_period / 2.0);
      mem_clk = ~mem_clk;
    end
  end

  // ------------------------------------------------------------------
  // Requests, tags and the scoreboard
  // ------------------------------------------------------------------

  typedef struct {
    bit        write;
    bit [31:0] addr;
    bit [63:0] wdata;
    bit [7:0]  wstrb;
    bit [3:0]  tag;
    longint    not_before;
    int        expect_error;
    bit        config_packet;
    bit        check_data;
    bit        foreign_word;
    bit        across_mem_reset;
    bit        in_order;
    bit [63:0] expect_data;
    longint    accepted;
    longint    model_pop;
    longint    responded;
    bit        response_error;
    bit        potential_miss;
    bit        expected_hit;
    bit        bound_checked;
    int        line_epoch;
    int        fail_epoch;
  } request_t;

  request_t send_queue [REQUESTERS][$];
  request_t inflight [REQUESTERS][TAGS];
  bit       tag_busy [REQUESTERS][TAGS];
  bit       inflight_live [REQUESTERS][TAGS];
  bit       presenting [REQUESTERS];
  int       live_count [REQUESTERS];

  // Requests matched to their responses by order rather than by tag, for a
  // port that keeps more than 16 requests open on one bank
  request_t in_order_open [REQUESTERS][$];
  int       in_order_tag [REQUESTERS];
  int       in_order_entries [REQUESTERS];
  int       most_entries_open [REQUESTERS];
  int       ready_low_cycles [REQUESTERS];

  longint   cycle = 0;
  int       workers = 0;
  event     tick;
  string    test_name = "workload";
  bit       bench_failed = 0;

  // Scoreboard: the value every requester must read, by word index
  logic [63:0] expected_word [bit [28:0]];
  bit          unknown_word [bit [28:0]];
  int          fail_epoch_of [bit [28:0]];
  logic [63:0] word_history [bit [28:0]][$];

  // Statistics
  int     max_hit_latency = 0;
  int     max_miss_latency = 0;
  int     hits_seen = 0;
  int     responses_seen = 0;
  int     responses_of [REQUESTERS];
  int     error_responses = 0;
  bit     window_open = 0;
  int     window_responses = 0;
  longint window_end = 0;

  // Error responses accepted from requests accepted up to this cycle
  longint errors_allowed_until = -1;
  // Responses of requests dropped by a core reset accepted up to this cycle
  longint dropped_grace_until = -1;
  // Slot timing checks are skipped for pops up to this cycle
  longint timing_relaxed_until = -1;

  function automatic void fail(string message);
    if (!bench_failed) begin
      bench_failed = 1;
      $display("[%0d] %s: %s", cycle, test_name, message);
      $display("BENCH FAIL %s: %s", test_name, message);
      $finish;
    end
  endfunction

  // Record a timing miss and go on, so that one run shows every kind of miss
  string first_timing_miss = "";
  int    timing_misses = 0;

  function automatic void timing_miss(string message);
    timing_misses++;
    if (timing_misses <= 5)
      $display("[%0d] %s: %s", cycle, test_name, message);
    if (first_timing_miss == "")
      first_timing_miss = message;
  endfunction

  function automatic void progress(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  function automatic string access_kind(bit write);
    return write ? "write" : "read";
  endfunction

  function automatic bit [28:0] word_index(bit [31:0] addr);
    return addr[31:3];
  endfunction

  function automatic bit [25:0] line_of(bit [31:0] addr);
    return addr[31:6];
  endfunction

  function automatic int bank_of(bit [31:0] addr);
    return int'(addr[7:6]);
  endfunction

  function automatic bit [31:0] make_addr(bit [18:0] tag, int set, int bank, int word);
    return {tag, 5'(set), 2'(bank), 3'(word), 3'b000};
  endfunction

  function automatic logic [63:0] scoreboard_word(bit [28:0] index);
    if (expected_word.exists(index))
      return expected_word[index];
    return initial_word(index);
  endfunction

  function automatic logic [63:0] merge_bytes(logic [63:0] old_value, logic [63:0] new_value, bit [7:0] strobe);
    logic [63:0] merged;
    merged = old_value;
    for (int i = 0; i < 8; i++)
      if (strobe[i])
        merged[8 * i +: 8] = new_value[8 * i +: 8];
    return merged;
  endfunction

  function automatic void record_history(bit [28:0] index, logic [63:0] value);
    if (!word_history.exists(index))
      word_history[index].push_back(initial_word(index));
    word_history[index].push_back(value);
  endfunction

  function automatic bit seen_in_history(bit [28:0] index, logic [63:0] value);
    if (!word_history.exists(index))
      return value == initial_word(index);
    foreach (word_history[index][i])
      if (word_history[index][i] == value)
        return 1;
    return 0;
  endfunction

  // Mark every word written so far as unknown (data lost by a reset). A read
  // accepted before the reset and still open may return the line as it was
  // or what memory holds, so it is held only to a value its word once had.
  function automatic void forget_written_words();
    foreach (expected_word[index])
      unknown_word[index] = 1;
    for (int r = 0; r < REQUESTERS; r++)
      for (int t = 0; t < TAGS; t++)
        if (inflight_live[r][t] && !inflight[r][t].write && !inflight[r][t].config_packet) begin
          inflight[r][t].check_data = 0;
          inflight[r][t].foreign_word = 1;
          inflight[r][t].across_mem_reset = 1;
        end
  endfunction

  // Take the DRAM contents as the truth after a core reset
  function automatic void resync_from_dram();
    foreach (expected_word[index]) begin
      expected_word[index] = dram_read_word(index);
      record_history(index, expected_word[index]);
      unknown_word[index] = 0;
    end
  endfunction

  // ------------------------------------------------------------------
  // Slot table model
  // ------------------------------------------------------------------

  typedef logic [255:0] slot_table_t;

  longint      table_start [$];
  slot_table_t table_value [$];
  longint      slot_anchor_cycle = 0;
  bit          slot_running = 0;
  longint      model_start = 0;

  function automatic slot_table_t default_table();
    slot_table_t table_bits;
    for (int e = 0; e < 16; e++)
      for (int b = 0; b < BANKS; b++)
        table_bits[16 * e + 4 * b +: 4] = {1'b1, 3'((e + 2 * b) % 8)};
    return table_bits;
  endfunction

  function automatic int slot_entry(longint at_cycle);
    longint offset;
    offset = at_cycle - slot_anchor_cycle;
    return int'(((offset % 16) + 16) % 16);
  endfunction

  function automatic slot_table_t table_at(longint at_cycle);
    slot_table_t table_bits;
    table_bits = table_value[0];
    foreach (table_start[i])
      if (table_start[i] <= at_cycle)
        table_bits = table_value[i];
    return table_bits;
  endfunction

  // Return the requester owning bank b at a cycle, or -1
  function automatic int slot_owner(int bank, longint at_cycle);
    slot_table_t table_bits;
    logic [3:0]  field;
    table_bits = table_at(at_cycle);
    field = table_bits[16 * slot_entry(at_cycle) + 4 * bank +: 4];
    if (!field[3])
      return -1;
    return int'(field[2:0]);
  endfunction

  function automatic longint next_slot(int requester, int bank, longint from_cycle);
    for (longint t = from_cycle; t < from_cycle + 64; t++)
      if (slot_owner(bank, t) == requester)
        return t;
    return -1;
  endfunction

  // ------------------------------------------------------------------
  // Queue model: earliest pop of every request
  // ------------------------------------------------------------------

  int     model_queue [REQUESTERS][$];
  longint model_last_pop [REQUESTERS];
  bit     model_busy [REQUESTERS][BANKS];
  int     model_busy_tag [REQUESTERS][BANKS];

  // Finished writes with their pops, kept while a case logs them
  bit       log_writes = 0;
  request_t write_log [$];

  function automatic void model_reset();
    for (int r = 0; r < REQUESTERS; r++) begin
      model_queue[r].delete();
      model_last_pop[r] = -100;
      for (int b = 0; b < BANKS; b++)
        model_busy[r][b] = 0;
    end
  endfunction

  function automatic bit model_released(int requester, int bank, longint now);
    request_t request;
    request = inflight[requester][model_busy_tag[requester][bank]];
    if (request.responded >= 0 && now >= request.responded)
      return 1;
    if (!request.write && request.responded == request.model_pop + RESPONSE_CYCLE &&
        now >= request.model_pop + 5)
      return 1;
    return 0;
  endfunction

  // Free a tag once it is answered, popped by the model and no longer
  // outstanding there
  function automatic void release_tag(int requester, int tag);
    if (inflight_live[requester][tag] || inflight[requester][tag].model_pop < 0)
      return;
    for (int b = 0; b < BANKS; b++)
      if (model_busy[requester][b] && model_busy_tag[requester][b] == tag)
        return;
    if (log_writes && tag_busy[requester][tag] && inflight[requester][tag].write)
      write_log.push_back(inflight[requester][tag]);
    tag_busy[requester][tag] = 0;
  endfunction

  function automatic void model_step(longint now);
    if (!slot_running || now < model_start)
      return;
    for (int r = 0; r < REQUESTERS; r++)
      for (int b = 0; b < BANKS; b++)
        if (model_busy[r][b] && model_released(r, b, now)) begin
          model_busy[r][b] = 0;
          release_tag(r, model_busy_tag[r][b]);
        end
    for (int b = 0; b < BANKS; b++) begin
      int       requester;
      int       tag;
      request_t request;
      requester = slot_owner(b, now);
      if (requester < 0 || model_queue[requester].size() == 0)
        continue;
      tag = model_queue[requester][0];
      request = inflight[requester][tag];
      if (request.accepted + (request.write ? 4 : 3) > now)
        continue;
      if (model_last_pop[requester] + (request.write ? 3 : 2) > now)
        continue;
      if (bank_of(request.addr) != b)
        continue;
      if (model_busy[requester][b])
        continue;
      void'(model_queue[requester].pop_front());
      model_last_pop[requester] = now;
      inflight[requester][tag].model_pop = now;
      if (!request.config_packet) begin
        model_busy[requester][b] = 1;
        model_busy_tag[requester][b] = tag;
      end
      if (request.responded >= 0)
        check_timing(requester, tag);
      release_tag(requester, tag);
    end
  endfunction

  // ------------------------------------------------------------------
  // Line residency, to know which reads must hit
  // ------------------------------------------------------------------

  // A line is certain to be held while no miss that may evict it has been
  // accepted since an access to it last completed. The ways it may be in
  // only grow, so every eviction the bank may make is seen.
  typedef struct {
    bit       certain;
    bit [7:0] ways;
    int       epoch;
  } line_state_t;

  line_state_t line_state [bit [25:0]];
  int          pending_misses [bit [6:0]][REQUESTERS];
  bit [7:0]    mask_union [REQUESTERS];

  function automatic bit line_certain(bit [25:0] line);
    return line_state.exists(line) && line_state[line].certain;
  endfunction

  function automatic void forget_line(bit [25:0] line);
    if (line_state.exists(line) && line_state[line].certain) begin
      line_state[line].certain = 0;
      line_state[line].epoch++;
    end
  endfunction

  function automatic void forget_all_lines();
    line_state.delete();
    pending_misses.delete();
  endfunction

  function automatic bit miss_pending_over(bit [6:0] set_key, bit [7:0] ways);
    if (!pending_misses.exists(set_key))
      return 0;
    for (int q = 0; q < REQUESTERS; q++)
      if (pending_misses[set_key][q] > 0 && (mask_union[q] & ways) != 0)
        return 1;
    return 0;
  endfunction

  function automatic void note_access(int requester, ref request_t request);
    bit [25:0] line;
    line = line_of(request.addr);
    if (line_certain(line)) begin
      request.expected_hit = 1;
      request.line_epoch = line_state[line].epoch;
      return;
    end

    // A possible miss may evict any line of the set in the requester's ways
    foreach (line_state[other])
      if (other[6:0] == line[6:0] && (line_state[other].ways & mask_union[requester]) != 0) begin
        if (other == traced_line)
          $display("TRACE %0d may be evicted by r%0d for line %07h", cycle, requester, line);
        forget_line(other);
      end
    request.potential_miss = 1;
    if (!pending_misses.exists(line[6:0]))
      for (int q = 0; q < REQUESTERS; q++)
        pending_misses[line[6:0]][q] = 0;
    pending_misses[line[6:0]][requester]++;
  endfunction

  function automatic void note_done(int requester, request_t request, bit error);
    bit [25:0]   line;
    line_state_t state;
    line = line_of(request.addr);
    if (request.potential_miss)
      pending_misses[line[6:0]][requester]--;
    if (error)
      return;
    if (!line_state.exists(line)) begin
      state.certain = 0;
      state.ways = 0;
      state.epoch = 0;
      line_state[line] = state;
    end
    if (request.potential_miss)
      line_state[line].ways |= mask_union[requester];
    if (!line_state[line].certain && !miss_pending_over(line[6:0], line_state[line].ways)) begin
      line_state[line].certain = 1;
      if (line == traced_line)
        $display("TRACE %0d held for certain after r%0d, ways %02h", cycle, requester, line_state[line].ways);
    end
  endfunction

  function automatic bit still_resident(request_t request);
    bit [25:0] line;
    line = line_of(request.addr);
    return line_certain(line) && line_state[line].epoch == request.line_epoch;
  endfunction

  // ------------------------------------------------------------------
  // Acceptance, responses and timing checks
  // ------------------------------------------------------------------

  function automatic void accept(int requester, longint at_cycle);
    request_t  request;
    bit [28:0] index;
    request = send_queue[requester].pop_front();
    presenting[requester] = 0;
    request.accepted = at_cycle;
    request.model_pop = -1;
    request.responded = -1;
    request.potential_miss = 0;
    request.expected_hit = 0;
    index = word_index(request.addr);

    // Apply writes and take read expectations in acceptance order
    if (!request.config_packet) begin
      if (request.write)
        dram_line_written[line_of(request.addr)] = 1;
      if (request.write && request.expect_error != EXPECT_ERROR) begin
        if (request.wstrb == 8'hFF)
          unknown_word[index] = 0;
        expected_word[index] = merge_bytes(scoreboard_word(index), request.wdata, request.wstrb);
        record_history(index, expected_word[index]);
      end else if (request.check_data) begin
        request.expect_data = scoreboard_word(index);
        request.check_data = !(unknown_word.exists(index) && unknown_word[index]);
      end
      request.fail_epoch = fail_epoch_of.exists(index) ? fail_epoch_of[index] : 0;
      note_access(requester, request);
    end

    if (request.in_order) begin
      in_order_open[requester].push_back(request);
      live_count[requester]++;
      in_order_entries[requester] += request.write ? 2 : 1;
      if (in_order_entries[requester] > most_entries_open[requester])
        most_entries_open[requester] = in_order_entries[requester];
      return;
    end

    if (line_of(request.addr) == traced_line || requester == traced_requester)
      $display("TRACE %0d accept r%0d tag %0d %s %08h hit %0d miss %0d", at_cycle, requester, request.tag,
               access_kind(request.write), request.addr, request.expected_hit, request.potential_miss);
    inflight[requester][request.tag] = request;
    inflight_live[requester][request.tag] = 1;
    live_count[requester]++;
    model_queue[requester].push_back(request.tag);
  endfunction

  function automatic void check_timing(int requester, int tag);
    request_t request;
    int       latency;
    int       bank;
    request = inflight[requester][tag];
    latency = int'(request.responded - request.model_pop);
    bank = bank_of(request.addr);
    if (request.model_pop <= timing_relaxed_until)
      return;
    if (latency < RESPONSE_CYCLE)
      timing_miss($sformatf("requester %0d tag %0d addr %08h answered in cycle %0d, %0d cycles after its earliest slot at %0d",
                     requester, tag, request.addr, request.responded, latency, request.model_pop));
    if (slot_owner(bank, request.responded - RESPONSE_CYCLE) != requester)
      timing_miss($sformatf("requester %0d tag %0d (%s %08h) answered in cycle %0d, which is not cycle 8 of its own slot on bank %0d",
                            requester, tag, access_kind(request.write), request.addr, request.responded, bank));
    if (request.config_packet) begin
      if (latency != RESPONSE_CYCLE)
        fail($sformatf("configuration packet tag %0d answered %0d cycles after its slot at %0d, not 8",
                       tag, latency, request.model_pop));
      return;
    end
    if (request.potential_miss && request.bound_checked && !request.response_error && latency > max_miss_latency)
      max_miss_latency = latency;
    if (request.write) begin
      longint answer_slot;
      string  slot_name;
      if (!request.expected_hit || !still_resident(request))
        return;

      // A write refused for a double error is answered in its popping slot
      if (request.response_error && request.expect_error == EXPECT_ERROR) begin
        answer_slot = request.model_pop;
        slot_name = "popping";
      end else begin
        answer_slot = next_slot(requester, bank, request.model_pop + 4);
        slot_name = "second usable";
      end
      if (request.responded != answer_slot + RESPONSE_CYCLE)
        timing_miss($sformatf("write hit of requester %0d tag %0d addr %08h (rsp_error %0d) popped in cycle %0d answered in cycle %0d, not in cycle %0d (cycle 8 of its %s slot)",
                              requester, tag, request.addr, request.response_error, request.model_pop, request.responded,
                              answer_slot + RESPONSE_CYCLE, slot_name));
      return;
    end
    if (request.expected_hit && still_resident(request)) begin
      if (latency > HIT_BOUND)
        fail($sformatf("read hit of requester %0d tag %0d addr %08h took %0d cycles from its slot at %0d",
                       requester, tag, request.addr, latency, request.model_pop));
    end else if (latency > HIT_BOUND) begin
      return;
    end
    hits_seen++;
    if (latency > max_hit_latency)
      max_hit_latency = latency;
  endfunction

  // Match a response to the oldest open request of the port, which is on the
  // same bank, so it must come first
  function automatic void respond_in_order(int requester, longint at_cycle);
    request_t  request;
    bit        error;
    bit [63:0] data;
    request = in_order_open[requester].pop_front();
    error = rsp_error[requester];
    data = rsp_data[64 * requester +: 64];
    live_count[requester]--;
    in_order_entries[requester] -= request.write ? 2 : 1;
    responses_seen++;
    responses_of[requester]++;

    if (rsp_tag[4 * requester +: 4] != request.tag)
      fail($sformatf("requester %0d answered tag %0d in cycle %0d, but the oldest open request is tag %0d (%s %08h, accepted in cycle %0d)",
                     requester, rsp_tag[4 * requester +: 4], at_cycle, request.tag, access_kind(request.write),
                     request.addr, request.accepted));
    if (error)
      fail($sformatf("unexpected rsp_error on requester %0d tag %0d (%s %08h, accepted in cycle %0d)",
                     requester, request.tag, access_kind(request.write), request.addr, request.accepted));
    if (!request.write && data !== request.expect_data)
      fail($sformatf("requester %0d tag %0d read %08h (accepted in cycle %0d): got %016h, expected %016h",
                     requester, request.tag, request.addr, request.accepted, data, request.expect_data));
    if (request.write && data !== 64'd0)
      fail($sformatf("requester %0d tag %0d: rsp_data %016h, not 0, on a write response", requester, request.tag, data));
    note_done(requester, request, error);
  endfunction

  function automatic void respond(int requester, longint at_cycle);
    int        tag;
    bit        error;
    bit [63:0] data;
    request_t  request;
    bit [28:0] index;
    if (in_order_open[requester].size() > 0) begin
      respond_in_order(requester, at_cycle);
      return;
    end
    tag = int'(rsp_tag[4 * requester +: 4]);
    error = rsp_error[requester];
    data = rsp_data[64 * requester +: 64];

    if (!inflight_live[requester][tag]) begin
      if (at_cycle <= dropped_grace_until)
        return;
      fail($sformatf("response on requester %0d with tag %0d, which has no request outstanding", requester, tag));
      return;
    end

    request = inflight[requester][tag];
    index = word_index(request.addr);
    if (line_of(request.addr) == traced_line || requester == traced_requester)
      $display("TRACE %0d respond r%0d tag %0d %08h pop %0d error %0d", at_cycle, requester, tag, request.addr,
               request.model_pop, error);
    inflight_live[requester][tag] = 0;
    live_count[requester]--;
    responses_seen++;
    responses_of[requester]++;
    if (window_open)
      window_responses++;
    if (error)
      error_responses++;

    // Check the error flag
    if (error && request.expect_error == EXPECT_OK) begin
      if (request.accepted <= errors_allowed_until)
        request.expect_error = EXPECT_EITHER;
      else
        fail($sformatf("unexpected rsp_error on requester %0d tag %0d (%s %08h, accepted in cycle %0d)",
                       requester, tag, access_kind(request.write), request.addr, request.accepted));
    end
    if (!error && request.expect_error == EXPECT_ERROR)
      fail($sformatf("requester %0d tag %0d (%s %08h) should have been answered with rsp_error",
                     requester, tag, access_kind(request.write), request.addr));

    // Check the data
    if (error || request.write || request.config_packet) begin
      if (data !== 64'd0)
        fail($sformatf("requester %0d tag %0d: rsp_data %016h, not 0, on a write or error response",
                       requester, tag, data));
    end else if (request.check_data && (!fail_epoch_of.exists(index) || fail_epoch_of[index] == request.fail_epoch)) begin
      if (data !== request.expect_data)
        fail($sformatf("requester %0d tag %0d read %08h: got %016h, expected %016h",
                       requester, tag, request.addr, data, request.expect_data));
    end else if (request.foreign_word && (request.across_mem_reset || !(unknown_word.exists(index) && unknown_word[index]))) begin
      if (!seen_in_history(index, data))
        fail($sformatf("requester %0d tag %0d read %08h: got %016h, which that word never held",
                       requester, tag, request.addr, data));
    end

    // A write that failed leaves its word uncertain
    if (error && request.write && !request.config_packet) begin
      unknown_word[index] = 1;
      fail_epoch_of[index] = (fail_epoch_of.exists(index) ? fail_epoch_of[index] : 0) + 1;
    end
    if (error && !request.write && request.expect_error == EXPECT_EITHER && !request.config_packet)
      fail_epoch_of[index] = fail_epoch_of.exists(index) ? fail_epoch_of[index] : 0;

    if (!request.config_packet)
      note_done(requester, request, error);

    inflight[requester][tag].responded = at_cycle;
    inflight[requester][tag].response_error = error;
    if (inflight[requester][tag].model_pop >= 0)
      check_timing(requester, tag);
    release_tag(requester, tag);
  endfunction

  // ------------------------------------------------------------------
  // Clocked driver and monitor
  // ------------------------------------------------------------------

  bit     in_core_reset = 1;
  longint ready_cycle = -1;
  longint release_cycle = -1;
  bit [25:0] traced_line = '1;
  int        traced_requester = -1;
  initial void'($value$plusargs("trace_line=%h", traced_line));
  initial void'($value$plusargs("trace_requester=%d", traced_requester));
  bit     first_cycle_access_seen = 0;
  bit     resync_at_ready = 0;
  longint inflight_age_limit = 20000;

  always @(posedge core_clk) begin
    longint sampled;
    sampled = cycle;

    if (dram_errors != 0)
      fail(dram_first_error);

    // Catch the end of a core reset
    if (in_core_reset && core_rst_n && req_ready === 8'hFF) begin
      in_core_reset = 0;
      ready_cycle = sampled;
      slot_anchor_cycle = sampled - SLOT_AT_READY;
      slot_running = 1;
      model_start = sampled;
      table_start.push_back(sampled);
      table_value.push_back(default_table());
      if (resync_at_ready)
        resync_from_dram();
      resync_at_ready = 0;
      for (int r = 0; r < REQUESTERS; r++)
        if (presenting[r])
          first_cycle_access_seen = 1;
    end
    if (!in_core_reset && core_rst_n && $isunknown({req_ready, rsp_valid}))
      fail("req_ready or rsp_valid unknown after reset");

    for (int r = 0; r < REQUESTERS; r++)
      if (presenting[r] && req_ready[r] === 1'b1)
        accept(r, sampled);
      else if (presenting[r])
        ready_low_cycles[r]++;

    // Responses count only once reset has acted, since a gate-level run
    // starts from random flop states
    for (int r = 0; r < REQUESTERS; r++)
      if (rsp_valid[r] === 1'b1 && (!in_core_reset || sampled <= dropped_grace_until))
        respond(r, sampled);

    model_step(sampled - MODEL_LAG);

    // Check the age of outstanding requests
    if (sampled % 256 == 0)
      for (int r = 0; r < REQUESTERS; r++)
        for (int t = 0; t < TAGS; t++)
          if (inflight_live[r][t] && sampled - inflight[r][t].accepted > inflight_age_limit)
            fail($sformatf("requester %0d tag %0d (%08h, accepted in cycle %0d) has no response after %0d cycles",
                           r, t, inflight[r][t].addr, inflight[r][t].accepted, inflight_age_limit));

    cycle = cycle + 1;

    // Present the next request of every port
    for (int r = 0; r < REQUESTERS; r++) begin
      if (!presenting[r] && send_queue[r].size() > 0 && send_queue[r][0].not_before <= cycle)
        presenting[r] = 1;
      if (presenting[r]) begin
        req_valid[r] <= 1;
        req_write[r] <= send_queue[r][0].write;
        req_addr[32 * r +: 32] <= send_queue[r][0].addr;
        req_wdata[64 * r +: 64] <= send_queue[r][0].wdata;
        req_wstrb[8 * r +: 8] <= send_queue[r][0].wstrb;
        req_tag[4 * r +: 4] <= send_queue[r][0].tag;
      end else begin
        req_valid[r] <= 0;
      end
    end
    -> tick;
  end

  // Check that no port accepts a request while the core reset pin is low
  always @(posedge core_clk or negedge core_clk) begin
    if (!core_rst_n && req_ready !== 8'h00)
      fail($sformatf("req_ready %b while core_rst_n is low", req_ready));
  end

  // ------------------------------------------------------------------
  // Test helpers
  // ------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic push(int requester, bit write, bit [31:0] addr, bit [63:0] wdata, bit [7:0] wstrb,
                      longint not_before = 0, int expect_error = EXPECT_OK, bit config_packet = 0);
    request_t request;
    int       tag;
    tag = -1;
    while (tag < 0) begin
      for (int t = 0; t < TAGS; t++)
        if (!tag_busy[requester][t]) begin
          tag = t;
          break;
        end
      if (tag < 0)
        @(tick);
    end
    tag_busy[requester][tag] = 1;
    request = '{default: 0};
    request.write = write;
    request.addr = {addr[31:3], 3'b000};
    request.wdata = write ? wdata : 64'd0;
    request.wstrb = write ? wstrb : 8'd0;
    request.tag = 4'(tag);
    request.not_before = not_before;
    request.expect_error = expect_error;
    request.config_packet = config_packet;
    request.check_data = !write;
    request.model_pop = -1;
    request.responded = -1;
    send_queue[requester].push_back(request);
  endtask

  // Queue a request answered in order, with the port's next tag, whether or
  // not that tag is still open
  task automatic push_in_order(int requester, bit write, bit [31:0] addr, bit [63:0] wdata);
    request_t request;
    request = '{default: 0};
    request.write = write;
    request.addr = {addr[31:3], 3'b000};
    request.wdata = write ? wdata : 64'd0;
    request.wstrb = write ? 8'hFF : 8'd0;
    request.tag = 4'(in_order_tag[requester]);
    request.check_data = !write;
    request.in_order = 1;
    request.model_pop = -1;
    request.responded = -1;
    in_order_tag[requester] = (in_order_tag[requester] + 1) % TAGS;
    send_queue[requester].push_back(request);
  endtask

  task automatic read(int requester, bit [31:0] addr, longint not_before = 0, int expect_error = EXPECT_OK);
    push(requester, 0, addr, 0, 0, not_before, expect_error);
  endtask

  // Read a word that another requester may be writing now
  task automatic read_foreign(int requester, bit [31:0] addr, longint not_before = 0);
    push(requester, 0, addr, 0, 0, not_before);
    send_queue[requester][send_queue[requester].size() - 1].check_data = 0;
    send_queue[requester][send_queue[requester].size() - 1].foreign_word = 1;
  endtask

  task automatic write(int requester, bit [31:0] addr, bit [63:0] data, bit [7:0] strobe = 8'hFF,
                       longint not_before = 0, int expect_error = EXPECT_OK);
    push(requester, 1, addr, data, strobe, not_before, expect_error);
  endtask

  task automatic configure(bit [15:0] offset, bit [63:0] data, int expect_error = EXPECT_OK);
    push(0, 1, {16'hFFFF, offset}, data, 8'hFF, 0, expect_error, 1);
  endtask

  function automatic bit requester_idle(int requester);
    return send_queue[requester].size() == 0 && live_count[requester] == 0;
  endfunction

  task automatic wait_idle(int requester, int limit = 20000);
    longint start;
    start = cycle;
    while (!requester_idle(requester)) begin
      if (cycle - start > limit)
        fail($sformatf("requester %0d not idle after %0d cycles", requester, limit));
      @(tick);
    end
  endtask

  task automatic wait_all_idle(int limit = 20000);
    for (int r = 0; r < REQUESTERS; r++)
      wait_idle(r, limit);
  endtask

  task automatic set_budgets(int value);
    for (int r = 0; r < REQUESTERS; r++)
      configure(16'h0200 + 16'(8 * r), 64'(value));
    wait_idle(0);
  endtask

  task automatic dram_profile(int unsigned ready_pct, int unsigned read_delay, int unsigned read_jitter,
                              int unsigned write_delay, int unsigned write_jitter, int unsigned gap_pct,
                              bit interleave);
    dram_ready_pct = ready_pct;
    dram_read_delay = read_delay;
    dram_read_jitter = read_jitter;
    dram_write_delay = write_delay;
    dram_write_jitter = write_jitter;
    dram_beat_gap_pct = gap_pct;
    dram_interleave = interleave;
  endtask

  task automatic reset_all();
    core_rst_n = 0;
    mem_rst_n = 0;
    in_core_reset = 1;
    repeat (8) @(posedge core_clk);
    #0.2;
    mem_rst_n = 1;
    core_rst_n = 1;
    release_cycle = cycle + 1;
    while (in_core_reset) begin
      if (cycle > 2000)
        fail("req_ready not high on every port 2000 cycles after reset");
      @(tick);
    end
    progress($sformatf("reset released in cycle %0d, req_ready high from cycle %0d",
                       release_cycle, ready_cycle));
    probe_slot_phase();
  endtask

  // Random traffic. Requester r writes only word r of each line, so every
  // word has one writer and its value is exact. Words of other requesters
  // are checked against the values they have held.
  task automatic random_traffic(int requester, int operations, bit [18:0] tag_base, int tag_count,
                                int set_count, int write_pct, int max_gap, int private_pct = 0);
    for (int i = 0; i < operations; i++) begin
      bit [31:0] addr;
      int        choice;
      longint    not_before;
      addr = make_addr(tag_base + 19'(random_below(tag_count)), int'(random_below(set_count)),
                       int'(random_below(BANKS)), requester);
      choice = int'(random_below(100));
      not_before = cycle + longint'(random_below(max_gap + 1));
      if (int'(random_below(100)) < private_pct) begin
        // Lines of this requester alone, never written, so no miss on them
        // meets another requester's fill or a writeback
        addr = make_addr(19'h04F00 + 19'(4 * requester) + 19'(random_below(4)), int'(random_below(set_count)),
                         int'(random_below(BANKS)), int'(random_below(8)));
        push(requester, 0, addr, 0, 0, not_before);
        send_queue[requester][send_queue[requester].size() - 1].bound_checked = 1;
      end else if (choice < write_pct) begin
        bit [7:0] strobe;
        strobe = 8'($urandom);
        if (random_below(2) == 0)
          strobe = 8'hFF;
        if (strobe == 0)
          strobe = 8'h01;
        push(requester, 1, addr, {$urandom, $urandom}, strobe, not_before);
      end else if (choice < write_pct + (100 - write_pct) / 4) begin
        addr[5:3] = 3'(random_below(8));
        if (addr[5:3] == 3'(requester))
          push(requester, 0, addr, 0, 0, not_before);
        else
          read_foreign(requester, addr, not_before);
      end else begin
        push(requester, 0, addr, 0, 0, not_before);
      end
    end
  endtask

  task automatic finish_run();
    wait_all_idle();
    wait_cycles(20);
    if (dram_errors != 0)
      fail(dram_first_error);
    progress($sformatf("%0d responses, %0d error responses, %0d read hits, %0d DRAM reads, %0d DRAM writes",
                       responses_seen, error_responses, hits_seen, dram_read_bursts, dram_write_bursts));
    if (hits_seen > 0)
      $display("FIGURE hit_latency %0d", max_hit_latency);
    if (timing_misses > 0)
      fail($sformatf("%0d responses off their slot timing, first: %s", timing_misses, first_timing_miss));
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  endtask

  // Check the slot phase with a packet that is answered in cycle 8 of its slot
  task automatic probe_slot_phase();
    int     tag;
    longint answered;
    timing_relaxed_until = cycle + 100000;
    configure(16'h0300, 64'd0);
    tag = int'(send_queue[0][send_queue[0].size() - 1].tag);
    wait_idle(0);
    answered = inflight[0][tag].responded;
    if (slot_owner(0, answered - RESPONSE_CYCLE) != 0) begin
      for (int delay = 1; delay < 16; delay++) begin
        slot_anchor_cycle++;
        if (slot_owner(0, answered - RESPONSE_CYCLE) == 0)
          fail($sformatf("slot counter is off: the packet answered in cycle %0d needs the counter at %0d, not %0d, when req_ready rises",
                         answered, (SLOT_AT_READY + 16 - delay) % 16, SLOT_AT_READY));
      end
      fail($sformatf("the packet answered in cycle %0d fits no slot of requester 0 on bank 0", answered));
    end
    wait_cycles(MODEL_LAG + 2);
    timing_relaxed_until = cycle;
  endtask

  // Miss bound of the specification at the bench's clock periods, from the
  // DRAM figures seen so far in the run
  function automatic int miss_bound();
    real k;
    int  queued;
    int  bank_turn;
    int  read_time;
    int  writeback_time;
    int  fill_held;
    int  victim_held;
    int  round;
    k = mem_period / core_period;
    queued = 24 * FILL_LINES - 1;
    bank_turn = 4 * 5;
    read_time = 10 + int'($ceil(k * (4 + (queued + 1) * dram_max_ready_wait + dram_max_read_time)));
    writeback_time = 14 + int'($ceil(k * (4 + (queued + 5) * dram_max_ready_wait + dram_max_write_time)));
    fill_held = read_time + 2 * SLOT_DISTANCE + 9;
    victim_held = read_time + SLOT_DISTANCE + 8 + FILL_LINES * bank_turn + writeback_time + 2;
    round = (fill_held > victim_held ? fill_held : victim_held) + 2 * FILL_LINES * bank_turn;
    return 6 + ((8 + FILL_LINES - 1) / FILL_LINES) * round + read_time + 2 * SLOT_DISTANCE + 9;
  endfunction

  // Check one miss against the bound, from the slot that popped it
  task automatic check_miss_bound(string case_name, int requester, int tag);
    longint latency;
    if (inflight_live[requester][tag] || inflight[requester][tag].model_pop < 0)
      fail($sformatf("%s: requester %0d tag %0d has no response to measure", case_name, requester, tag));
    latency = inflight[requester][tag].responded - inflight[requester][tag].model_pop;
    progress($sformatf("%s: requester %0d miss on %08h answered %0d cycles after its slot, bound %0d",
                       case_name, requester, inflight[requester][tag].addr, latency, miss_bound()));
    if (latency > miss_bound())
      fail($sformatf("%s: requester %0d miss on %08h took %0d cycles from its slot at %0d, above the bound of %0d",
                     case_name, requester, inflight[requester][tag].addr, latency,
                     inflight[requester][tag].model_pop, miss_bound()));
  endtask

  // ------------------------------------------------------------------
  // Tests
  // ------------------------------------------------------------------

  // Workload: read hits in every slot, then a requester writing in every slot
  task automatic test_workload();
    int sets;
    int measure;
    sets = 8;
    measure = 3000;

    // Warm up every requester's own lines
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          for (int s = 0; s < sets; s++)
            for (int b = 0; b < BANKS; b++)
              read(requester, make_addr(19'h00100 + 19'(requester), s, b, requester));
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle();
    progress("warm-up done");

    // Stream reads in each requester's bank order
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          int bank;
          int set;
          bank = 0;
          set = 0;
          while (cycle < window_end || !window_open && window_end == 0) begin
            read(requester, make_addr(19'h00100 + 19'(requester), set, bank,
                                      int'(random_below(8))));
            bank = (bank + BANKS - 1) % BANKS;
            if (bank == 0)
              set = (set + 1) % sets;
          end
          workers--;
        end
      join_none
    end
    wait_cycles(300);
    window_end = cycle + measure;
    window_responses = 0;
    window_open = 1;
    progress("measuring window open");
    wait_cycles(measure);
    window_open = 0;
    progress($sformatf("%0d responses in %0d cycles", window_responses, measure));
    wait (workers == 0);
    wait_all_idle();
    $display("FIGURE accesses_per_kcycle %0d", window_responses * 1000 / measure);
    if (window_responses * 1000 / measure < 3900)
      fail($sformatf("%0d accesses per 1000 cycles, below 3900", window_responses * 1000 / measure));

    // Write in every slot of requester 3 while the others read
    progress("requester 3 writes in every slot it owns");
    window_end = cycle + 600;
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          int bank;
          int set;
          bank = 0;
          set = 0;
          while (cycle < window_end) begin
            if (requester == 3)
              write(requester, make_addr(19'h00100 + 19'(requester), set, bank, int'(random_below(8))),
                    {$urandom, $urandom}, 8'($urandom) | 8'h01);
            else
              read(requester, make_addr(19'h00100 + 19'(requester), set, bank, int'(random_below(8))));
            bank = (bank + BANKS - 1) % BANKS;
            if (bank == 0)
              set = (set + 1) % sets;
          end
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle();

    // Read back the written lines
    for (int s = 0; s < sets; s++)
      for (int b = 0; b < BANKS; b++)
        for (int w = 0; w < 8; w++)
          read(3, make_addr(19'h00103, s, b, w));
    wait_all_idle();
  endtask

  // dirty_lines_every_set: three dirty lines in every set of every bank, in
  // three ways that no other set has, so that a set that takes another set's
  // row of valid and dirty bits loses a line. Other requesters then read
  // every line, and one more reads it again once all is quiet.
  // Eight ways give only 28 pairs, so pairs can't tell 32 sets apart. The 32
  // triples are four shapes, each turned through the eight ways.
  function automatic int triple_way(int set, int line);
    int offset;
    case (line)
      0:       offset = 0;
      1:       offset = set / 8 == 2 ? 2 : 1;
      default: offset = set / 8 == 0 ? 2 : set / 8 == 3 ? 4 : 3;
    endcase
    return (set % 8 + offset) % 8;
  endfunction

  function automatic bit [31:0] triple_line(int set, int bank, int line);
    return make_addr(19'h00E00 + 19'(triple_way(set, line)), set, bank, 0);
  endfunction

  // Step of the case, watched by the row copy fault of make bench-row-copy
  int dirty_lines_step = -1;

  task automatic case_dirty_lines_every_set();
    int fetched_again;
    progress("case dirty_lines_every_set");

    // Write a word of each line, one miss each, read it from two other
    // requesters, and then from a third
    for (int step = 0; step < 3; step++) begin
      dirty_lines_step = step;
      for (int r = 0; r < REQUESTERS; r++) begin
        workers++;
        fork
          automatic int requester = r;
          automatic int current = step;
          begin
            for (int set = 0; set < 32; set++)
              for (int line = 0; line < 3; line++)
                for (int bank = 0; bank < BANKS; bank++) begin
                  int way;
                  way = triple_way(set, line);
                  if (current == 0 && way == requester)
                    write(requester, word_of(triple_line(set, bank, line), way),
                          {16'h0E0E, 16'(line), 16'(set), 16'(bank)});
                  if (current == 1 && (way == (requester + 6) % 8 || way == (requester + 3) % 8))
                    read(requester, word_of(triple_line(set, bank, line), way));
                  if (current == 2 && way == (requester + 7) % 8)
                    read(requester, word_of(triple_line(set, bank, line), way));
                end
            workers--;
          end
        join_none
      end
      wait (workers == 0);
      wait_all_idle();
    end

    // Report outside the loop, so that the message is built once
    fetched_again = -1;
    for (int index = 0; index < 96 * BANKS; index++)
      if (reads_of(triple_line(index / 12, index / 3 % BANKS, index % 3)) != 1)
        fetched_again = index;
    if (fetched_again >= 0)
      fail($sformatf("dirty_lines_every_set: line %08h (set %0d, bank %0d, way %0d) was fetched %0d times, not once",
                     triple_line(fetched_again / 12, fetched_again / 3 % BANKS, fetched_again % 3),
                     fetched_again / 12, fetched_again / 3 % BANKS, triple_way(fetched_again / 12, fetched_again % 3),
                     reads_of(triple_line(fetched_again / 12, fetched_again / 3 % BANKS, fetched_again % 3))));
  endtask

  // queue_full: every requester sends requests to a line of its own without
  // waiting for the answers, reusing tags, so that its queue fills. Reads
  // alone come first, then writes alone, then both in turn. The word steps
  // through seven of the eight, so that a request overwritten by the one 64
  // entries later shows in the data as well as in the tag order. The same
  // streams then wait behind a miss that the DRAM holds, and each port must
  // take exactly what its queue and head register hold.
  function automatic bit [31:0] stream_word(int requester, int index);
    return make_addr(19'h00F00 + 19'(requester), 24 + requester, requester % BANKS, index % 7);
  endfunction

  function automatic bit stream_write(int phase, int index);
    return phase == 1 || (phase == 2 && index % 2 == 0);
  endfunction

  // Requests of a stream that a port takes with no pop: one for the head
  // register, then more while at most 62 of the 64 queue entries are in use
  function automatic int unpopped_capacity(int phase);
    int entries;
    int taken;
    entries = 0;
    taken = 1;
    while (entries <= 62) begin
      entries += stream_write(phase, taken) ? 2 : 1;
      taken++;
    end
    return taken;
  endfunction

  function automatic bit [31:0] blocking_line(int requester, int phase);
    return make_addr(19'h00F10 + 19'(8 * phase + requester), 16 + requester, requester % BANKS, 0);
  endfunction

  task automatic case_queue_full();
    int stream_length [3];
    int most_open;
    int capacity;
    int taken;
    progress("case queue_full");
    stream_length = '{96, 64, 64};

    // Bring each requester's line in
    for (int r = 0; r < REQUESTERS; r++)
      read(r, stream_word(r, 0));
    wait_all_idle();

    // Send each phase without waiting for answers, then let it drain
    for (int phase = 0; phase < 3; phase++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        ready_low_cycles[r] = 0;
        for (int i = 0; i < stream_length[phase]; i++)
          push_in_order(r, stream_write(phase, i), stream_word(r, i), {16'h0F0F, 16'(r), 16'(phase), 16'(i)});
      end
      wait_all_idle();

      // Reads back to back outrun the pops, so req_ready must fall
      if (phase == 0)
        for (int r = 0; r < REQUESTERS; r++)
          if (ready_low_cycles[r] == 0)
            fail($sformatf("queue_full: requester %0d had %0d reads on one bank accepted back to back, with req_ready never low",
                           r, stream_length[phase]));
    end

    // Hold each stream behind a miss on its bank, whose R beats the DRAM
    // keeps back, and count what every port takes
    for (int phase = 0; phase < 3; phase++) begin
      capacity = unpopped_capacity(phase);
      dram_r_hold = 1;
      for (int r = 0; r < REQUESTERS; r++) begin
        push_in_order(r, 0, blocking_line(r, phase), 0);
        for (int i = 0; i < capacity + 16; i++)
          push_in_order(r, stream_write(phase, i), stream_word(r, i), {16'h0F1F, 16'(r), 16'(phase), 16'(i)});
      end
      wait_cycles(400);
      for (int r = 0; r < REQUESTERS; r++) begin
        if (reads_of(blocking_line(r, phase)) != 1)
          fail($sformatf("queue_full: the miss on %08h that holds requester %0d's stream sent %0d ARs, not one",
                         blocking_line(r, phase), r, reads_of(blocking_line(r, phase))));
        taken = capacity + 17 - send_queue[r].size() - 1;
        if (taken != capacity)
          fail($sformatf("queue_full: requester %0d took %0d requests of a held stream of %s, not %0d",
                         r, taken, phase == 0 ? "reads" : phase == 1 ? "writes" : "writes and reads", capacity));
      end
      progress($sformatf("queue_full: every port took %0d requests behind a held miss", capacity));
      dram_r_hold = 0;
      wait_all_idle();
    end

    // One port on one bank holds at most the queue, a write in the head
    // register and a write outstanding, 68 entries
    most_open = 0;
    for (int r = 0; r < REQUESTERS; r++)
      if (most_entries_open[r] > most_open)
        most_open = most_entries_open[r];
    progress($sformatf("queue_full: at most %0d entries open on one port", most_open));
    if (most_open > 68)
      fail($sformatf("queue_full: a port held %0d entries open, above the 68 of its queue, head register and bank",
                     most_open));
  endtask

  // Random reads and writes on every port, after two directed cases
  task automatic test_random();
    case_dirty_lines_every_set();
    case_queue_full();
    dram_profile(80, 6, 20, 4, 20, 10, 1);
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 400, 19'h00200, 3, 4, 40, 3);
          // Read-only lines, never written
          for (int i = 0; i < 30; i++)
            read(requester, make_addr(19'h00300 + 19'(random_below(2)), int'(random_below(4)),
                                      int'(random_below(BANKS)), int'(random_below(8))),
                 cycle + longint'(random_below(3)));
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle();
  endtask

  // Misses and writebacks under AXI backpressure
  task automatic test_miss_backpressure();
    case_miss_grant_twice();
    case_writeback_out_of_budget();
    case_miss_pointer_per_bank();
    case_write_responses_in_a_row();
    set_budgets(64);
    dram_profile(40, 10, 60, 4, 40, 30, 1);
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 250, 19'h00400, 6, 2, 55, 2, 20);
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle(40000);
    if (dram_interleaved == 0)
      fail("no R beats of different IDs were interleaved");
    if (dram_write_bursts == 0)
      fail("no dirty writeback reached the DRAM");
    progress($sformatf("%0d interleaved R beats", dram_interleaved));
    progress($sformatf("DRAM worst case: READY wait %0d, AR to last R %0d, last W to B %0d mem_clk cycles",
                       dram_max_ready_wait, dram_max_read_time, dram_max_write_time));
    $display("FIGURE miss_latency %0d", max_miss_latency);
    $display("FIGURE miss_bound %0d", miss_bound());
    if (max_miss_latency == 0)
      fail("no miss was measured against the bound");
    if (max_miss_latency > miss_bound())
      fail($sformatf("a miss took %0d cycles from its slot, above the bound of %0d", max_miss_latency, miss_bound()));
  endtask

  // Same-line and same-address collisions
  task automatic test_collisions();
    bit [31:0] line_addr;
    longint    first_slot;
    int        bank;

    case_victim_under_shared_writes();

    // Two requesters write one line in adjacent slots (OP-1)
    for (int pass = 0; pass < 2; pass++) begin
      bank = 1 + pass;
      line_addr = make_addr(19'h00500 + 19'(pass), 9, bank, 0);
      if (pass == 0) begin
        read(1, line_addr);
        wait_all_idle();
      end
      progress(pass == 0 ? "OP-1 on a resident line" : "OP-1 on a missing line");

      // Different words
      first_slot = next_slot(1, bank, cycle + 12);
      if (slot_owner(bank, first_slot + 1) != 2)
        fail("slot table does not give requester 2 the slot after requester 1");
      write(1, line_addr | 32'(0 << 3), 64'h1111_0000_1111_0000, 8'hFF, first_slot - 4);
      write(2, line_addr | 32'(5 << 3), 64'h2222_0000_2222_0005, 8'hFF, first_slot + 1 - 4);
      wait_idle(1);
      wait_idle(2);
      check_pops(1, 2, first_slot);

      // The same word, overlapping bytes
      first_slot = next_slot(1, bank, cycle + 12);
      write(1, line_addr | 32'(3 << 3), 64'h1313_1313_1313_1313, 8'h0F, first_slot - 4);
      write(2, line_addr | 32'(3 << 3), 64'h2323_2323_2323_2323, 8'h3C, first_slot + 1 - 4);
      wait_idle(1);
      wait_idle(2);
      check_pops(1, 2, first_slot);

      // Read all eight words from a third requester
      for (int w = 0; w < 8; w++)
        read(3, line_addr | 32'(w << 3));
      wait_idle(3);
    end

    // Ways 0 and 1 share a tag word: both miss in one set (OP-2)
    progress("OP-2: requesters 0 and 1 miss in one set together");
    dram_profile(100, 60, 10, 4, 4, 0, 1);
    read(0, make_addr(19'h00600, 7, 1, 0));
    read(1, make_addr(19'h00601, 7, 1, 1));
    wait_idle(0);
    wait_idle(1);
    dram_profile(100, 4, 4, 4, 4, 0, 1);
    for (int w = 0; w < 8; w++) begin
      read(0, make_addr(19'h00600, 7, 1, w));
      read(1, make_addr(19'h00601, 7, 1, w));
      read(0, make_addr(19'h00601, 7, 1, w));
      read(1, make_addr(19'h00600, 7, 1, w));
    end
    wait_all_idle();

    // Dirty bits of both ways survive each other's write hits
    write(0, make_addr(19'h00600, 7, 1, 2), 64'hA0A0_0000_0000_0602);
    write(1, make_addr(19'h00601, 7, 1, 3), 64'hA1A1_0000_0000_0603);
    wait_all_idle();
    read(0, make_addr(19'h00610, 7, 1, 0));
    read(1, make_addr(19'h00611, 7, 1, 0));
    wait_all_idle();
    for (int w = 0; w < 8; w++) begin
      read(2, make_addr(19'h00600, 7, 1, w));
      read(2, make_addr(19'h00601, 7, 1, w));
    end
    wait_all_idle();

    // Three requesters miss on one bank at once (OP-3)
    progress("OP-3: three requesters miss on bank 2");
    dram_profile(100, 80, 10, 4, 4, 0, 1);
    for (int r = 2; r < 5; r++)
      read(r, make_addr(19'h00700 + 19'(r), 3, 2, r));
    wait_all_idle();
    for (int r = 2; r < 5; r++)
      for (int w = 0; w < 8; w++)
        read(r, make_addr(19'h00700 + 19'(r), 3, 2, w));
    wait_all_idle();

    // A one-way requester misses twice in one set
    progress("OP-3: requester 5 misses twice in one set");
    dram_profile(100, 30, 10, 4, 4, 0, 1);
    read(5, make_addr(19'h00710, 4, 3, 0));
    read(5, make_addr(19'h00711, 4, 3, 1));
    write(5, make_addr(19'h00712, 4, 3, 2), 64'h5555_0000_0712_0002);
    write(5, make_addr(19'h00713, 4, 3, 3), 64'h5555_0000_0713_0003);
    wait_idle(5);
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 4; w++)
        read(5, make_addr(19'h00710 + 19'(t), 4, 3, w));
    wait_all_idle();

    // Bank protocol cases
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    shared_way_pairs();
    case_same_line_two_writes();
    case_read_after_write_forward();
    case_refill_tag_copy();
    case_refill_tag_copy_same_cycle();
    case_same_line_two_misses();
    case_three_misses_one_bank();
    case_one_way_two_misses();
    case_shared_mask_victims();
    case_victim_after_no_victim();
    case_miss_on_victim_line();
    case_victim_made_dirty();
    case_victim_with_pending_write();
    case_victim_read_other_way_write();
    pending_write_every_way();
    case_miss_during_writeback();
    two_writes_one_quarter();
    case_check_byte_copies();
  endtask

  // Check that two writes were popped in the slots they were timed for
  task automatic check_pops(int first, int second, longint first_slot);
    longint first_pop;
    longint second_pop;
    first_pop = -1;
    second_pop = -1;
    wait_cycles(MODEL_LAG + 2);
    for (int t = 0; t < TAGS; t++) begin
      if (inflight[first][t].model_pop == first_slot)
        first_pop = first_slot;
      if (inflight[second][t].model_pop == first_slot + 1)
        second_pop = first_slot + 1;
    end
    if (first_pop < 0 || second_pop < 0)
      fail($sformatf("writes of requesters %0d and %0d were not timed for the adjacent slots at %0d",
                     first, second, first_slot));
  endtask


  // ------------------------------------------------------------------
  // Configuration, ECC and resets
  // ------------------------------------------------------------------

  function automatic logic [15:0] table_entry(slot_table_t table_bits, int entry);
    return table_bits[16 * entry +: 16];
  endfunction

  function automatic slot_table_t rotated_table();
    slot_table_t table_bits;
    for (int e = 0; e < 16; e++)
      for (int b = 0; b < BANKS; b++)
        table_bits[16 * e + 4 * b +: 4] = {1'b1, 3'((3 * e + 2 * b) % 8)};
    // Leave bank 3 unused in the last two entries
    table_bits[16 * 14 + 12 +: 4] = 4'h0;
    table_bits[16 * 15 + 12 +: 4] = 4'h0;
    return table_bits;
  endfunction

  task automatic write_shadow(slot_table_t table_bits);
    for (int e = 0; e < 16; e++)
      configure(16'(8 * e), 64'(table_entry(table_bits, e)));
  endtask

  // Commit the shadow table and switch the model at the next wrap
  task automatic commit_table(slot_table_t table_bits);
    int     tag;
    longint pop;
    longint switch_cycle;
    wait_idle(0);
    configure(16'h0080, 64'd0);
    tag = int'(send_queue[0][send_queue[0].size() - 1].tag);
    wait_idle(0);
    wait_cycles(MODEL_LAG + 2);
    pop = inflight[0][tag].model_pop;
    switch_cycle = pop + COMMIT_EFFECT;
    while (slot_entry(switch_cycle) != 0)
      switch_cycle++;
    table_start.push_back(switch_cycle);
    table_value.push_back(table_bits);
    timing_relaxed_until = switch_cycle + 64;
    progress($sformatf("slot table commit popped in cycle %0d, new table from cycle %0d", pop, switch_cycle));
  endtask

  // ------------------------------------------------------------------
  // Bank protocol cases (tests/cases), all on bank 0
  // ------------------------------------------------------------------

  typedef struct {
    int     requester;
    int     tag;
    longint slot;
  } timed_pop_t;

  timed_pop_t timed_pops [$];

  function automatic bit [31:0] case_line(int case_number, int line, int set);
    return make_addr(19'h01000 + 19'(16 * case_number + line), set, 0, 0);
  endfunction

  function automatic bit [31:0] word_of(bit [31:0] line_addr, int word);
    return line_addr | 32'(word << 3);
  endfunction

  // First cycle from a cycle on in which the slot counter is at an entry
  function automatic longint next_entry(int entry, longint from_cycle);
    for (longint t = from_cycle; t < from_cycle + 16; t++)
      if (slot_entry(t) == entry)
        return t;
    return -1;
  endfunction

  function automatic int last_tag(int requester);
    return int'(send_queue[requester][send_queue[requester].size() - 1].tag);
  endfunction

  // Time a request so that an idle queue pops it in the slot at a cycle
  task automatic timed_read(int requester, bit [31:0] addr, longint slot);
    timed_pop_t pop;
    read(requester, addr, slot - 3);
    pop.requester = requester;
    pop.tag = last_tag(requester);
    pop.slot = slot;
    timed_pops.push_back(pop);
  endtask

  task automatic timed_write(int requester, bit [31:0] addr, bit [63:0] data, bit [7:0] strobe, longint slot);
    timed_pop_t pop;
    write(requester, addr, data, strobe, slot - 4);
    pop.requester = requester;
    pop.tag = last_tag(requester);
    pop.slot = slot;
    timed_pops.push_back(pop);
  endtask

  // Check that the timed requests were popped where they were meant to be
  task automatic check_timed_pops(string case_name);
    wait_all_idle();
    wait_cycles(MODEL_LAG + 2);
    while (timed_pops.size() > 0) begin
      timed_pop_t pop;
      pop = timed_pops.pop_front();
      if (inflight[pop.requester][pop.tag].model_pop != pop.slot)
        fail($sformatf("%s: requester %0d tag %0d popped in cycle %0d, not in its slot at %0d", case_name,
                       pop.requester, pop.tag, inflight[pop.requester][pop.tag].model_pop, pop.slot));
    end
  endtask

  function automatic longint response_cycle(int requester, int tag);
    return inflight[requester][tag].responded;
  endfunction

  task automatic expect_reads(string case_name, bit [31:0] addr, int unsigned count);
    if (reads_of(addr) != count)
      fail($sformatf("%s: %0d ARs for line %08h, expected %0d", case_name, reads_of(addr), addr, count));
  endtask

  // Wait for a line's writeback to reach the DRAM, then check its word 0
  task automatic expect_writeback(string case_name, bit [31:0] addr, int unsigned count, bit [63:0] word0);
    for (int i = 0; i < 2000 && (writes_of(addr) < count || dram_writes_open != 0); i++)
      wait_cycles(1);
    if (writes_of(addr) != count)
      fail($sformatf("%s: %0d AWs for line %08h, expected %0d", case_name, writes_of(addr), addr, count));
    if (dram_read_word(word_index(addr)) !== word0)
      fail($sformatf("%s: the writeback of %08h carried %016h in word 0, not %016h", case_name, addr,
                     dram_read_word(word_index(addr)), word0));
  endtask

  task automatic wait_for_reads(string case_name, bit [31:0] addr, int unsigned count);
    for (int i = 0; i < 2000 && reads_of(addr) < count; i++)
      wait_cycles(1);
    if (reads_of(addr) < count)
      fail($sformatf("%s: no AR for line %08h", case_name, addr));
  endtask

  // same_line_two_writes (OP-1): adjacent write pairs while write-backs are owed
  task automatic case_same_line_two_writes();
    bit [31:0] a;
    longint    t;
    progress("case same_line_two_writes");
    a = case_line(0, 0, 1);
    read(0, a);
    wait_all_idle();
    t = next_entry(0, cycle + 12);
    timed_write(0, a, 64'h1111_1111_1111_1111, 8'hFF, t);
    timed_write(1, word_of(a, 5), 64'h5555_5555_5555_5555, 8'hFF, t + 1);
    timed_write(0, a, 64'hAAAA_AAAA_AAAA_AAAA, 8'h0F, t + 16);
    timed_write(1, a, 64'hBBBB_BBBB_BBBB_BBBB, 8'hF0, t + 17);
    check_timed_pops("same_line_two_writes");
    for (int r = 0; r < 2; r++)
      for (int w = 0; w < 8; w++)
        read(r, word_of(a, w));
    wait_all_idle();
  endtask

  // read_after_write_forward: reads one cycle and nine cycles after a write
  task automatic case_read_after_write_forward();
    bit [31:0] a;
    longint    t;
    progress("case read_after_write_forward");
    a = case_line(1, 0, 2);
    read(0, a);
    wait_all_idle();
    t = next_entry(0, cycle + 30);
    timed_read(1, a, t - 15);
    timed_write(0, a, 64'h0000_0000_0000_1234, 8'hFF, t);
    timed_read(1, a, t + 1);
    timed_read(4, a, t + 4);
    timed_read(1, a, t + 9);
    check_timed_pops("read_after_write_forward");
  endtask

  // refill_tag_copy (OP-2): two write misses into one tag word, both return orders
  task automatic case_refill_tag_copy();
    for (int order = 0; order < 2; order++) begin
      bit [31:0] a;
      bit [31:0] b;
      longint    t;
      progress($sformatf("case refill_tag_copy, %s burst first", order == 0 ? string'("second") : string'("first")));
      a = case_line(2, 0, 3 + order);
      b = case_line(2, 1, 3 + order);
      dram_profile(100, 4, 0, 4, 0, 0, 0);
      dram_r_hold = 1;
      dram_newest_first = order == 0;
      t = next_entry(0, cycle + 12);
      timed_write(0, a, 64'h0A0A_0A0A_0A0A_0A0A, 8'hFF, t);
      timed_write(1, b, 64'h0B0B_0B0B_0B0B_0B0B, 8'hFF, t + 1);
      wait_for_reads("refill_tag_copy", a, 1);
      wait_for_reads("refill_tag_copy", b, 1);
      wait_cycles(20);
      dram_r_hold = 0;
      check_timed_pops("refill_tag_copy");
      dram_newest_first = 0;
      for (int r = 0; r < 2; r++) begin
        read(r, a);
        read(r, b);
      end
      wait_all_idle();
      expect_reads("refill_tag_copy", a, 1);
      expect_reads("refill_tag_copy", b, 1);
      if (writes_of(a) != 0 || writes_of(b) != 0)
        fail("refill_tag_copy: a line was written back before it was evicted");

      // Evict both lines
      read(0, case_line(2, 2, 3 + order));
      read(1, case_line(2, 3, 3 + order));
      wait_all_idle();
      expect_writeback("refill_tag_copy", a, 1, 64'h0A0A_0A0A_0A0A_0A0A);
      expect_writeback("refill_tag_copy", b, 1, 64'h0B0B_0B0B_0B0B_0B0B);
    end
  endtask

  // refill_tag_copy_same_cycle: sweep the R delay until a refill writes the
  // tag word in the cycle after the other way's miss read it
  task automatic case_refill_tag_copy_same_cycle();
    bit [31:0] b;
    longint    t;
    int        tag;
    longint    offset;
    int        aligned;
    progress("case refill_tag_copy_same_cycle");
    dram_profile(100, 28, 0, 4, 0, 0, 0);

    // Find the refill slot of a lone write miss at the middle of the sweep
    b = case_line(3, 1, 7);
    t = next_entry(1, cycle + 12);
    timed_write(1, b, 64'h0B0B_0000_0000_0007, 8'hFF, t);
    tag = last_tag(1);
    check_timed_pops("refill_tag_copy_same_cycle");
    offset = response_cycle(1, tag) - RESPONSE_CYCLE - t;

    aligned = 0;
    for (int step = 0; step < 16; step++) begin
      bit [31:0] a;
      int        set;
      set = 8 + step;
      a = case_line(3, 0, set);
      b = case_line(3, 1, set);
      dram_read_delay = 20 + step;
      t = next_entry(1, cycle + 12);
      timed_write(1, b, 64'h0B0B_0000_0000_0000 | 64'(set), 8'hFF, t);
      tag = last_tag(1);
      timed_write(0, a, 64'h0A0A_0000_0000_0000 | 64'(set), 8'hFF, t + offset - 1);
      check_timed_pops("refill_tag_copy_same_cycle");
      if (response_cycle(1, tag) - RESPONSE_CYCLE == t + offset)
        aligned++;
      for (int r = 0; r < 2; r++) begin
        read(r, a);
        read(r, b);
      end
      wait_all_idle();
      expect_reads("refill_tag_copy_same_cycle", a, 1);
      expect_reads("refill_tag_copy_same_cycle", b, 1);
      read(0, case_line(3, 2, set));
      read(1, case_line(3, 3, set));
      wait_all_idle();
      expect_writeback("refill_tag_copy_same_cycle", a, 1, 64'h0A0A_0000_0000_0000 | 64'(set));
      expect_writeback("refill_tag_copy_same_cycle", b, 1, 64'h0B0B_0000_0000_0000 | 64'(set));
    end
    progress($sformatf("%0d of 16 refills wrote the tag word in the cycle after the other miss's lookup", aligned));
    if (aligned == 0)
      fail("refill_tag_copy_same_cycle: no refill landed in the slot after the other miss's lookup");
  endtask

  // same_line_two_misses: one AR for two requesters' misses of one line
  task automatic case_same_line_two_misses();
    for (int variant = 0; variant < 2; variant++) begin
      bit [31:0] a;
      longint    t;
      int        first_tag;
      int        second_tag;
      progress($sformatf("case same_line_two_misses, second access a %s", access_kind(variant == 1)));
      a = case_line(4, 0, 24 + variant);
      dram_profile(100, 90, 0, 4, 0, 0, 0);
      t = next_entry(0, cycle + 12);
      timed_read(0, a, t);
      first_tag = last_tag(0);
      if (variant == 0)
        timed_read(1, word_of(a, 1), t + 1);
      else
        timed_write(1, word_of(a, 1), 64'h0000_0000_0000_0077, 8'hFF, t + 1);
      second_tag = last_tag(1);
      check_timed_pops("same_line_two_misses");
      expect_reads("same_line_two_misses", a, 1);
      if (response_cycle(1, second_tag) <= response_cycle(0, first_tag))
        fail("same_line_two_misses: the second requester was answered before the refill of the first");
      read(1, word_of(a, 1));
      read(2, word_of(a, 1));
      wait_all_idle();
      expect_reads("same_line_two_misses", a, 1);
    end
    dram_profile(100, 4, 0, 4, 0, 0, 0);
  endtask

  // three_misses_one_bank (OP-3): a third miss waits for a free fill entry
  task automatic case_three_misses_one_bank();
    longint t;
    progress("case three_misses_one_bank");
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    dram_ar_hold = 1;
    t = next_entry(0, cycle + 12);
    for (int r = 0; r < 3; r++) begin
      timed_read(r, case_line(5, r, 26), t + r);
      read(r, word_of(case_line(5, r, 26), 1 + r));
    end
    wait_cycles(200);
    dram_ar_hold = 0;
    check_timed_pops("three_misses_one_bank");
    for (int r = 0; r < 3; r++)
      expect_reads("three_misses_one_bank", case_line(5, r, 26), 1);
  endtask

  // one_way_two_misses (OP-3): a one-way requester evicts its own dirty lines
  task automatic case_one_way_two_misses();
    bit [31:0] a;
    bit [31:0] b;
    progress("case one_way_two_misses");
    a = case_line(6, 0, 27);
    b = case_line(6, 1, 27);
    write(0, a, 64'h0000_0000_0000_0001);
    write(0, b, 64'h0000_0000_0000_0002);
    wait_all_idle();
    read(0, a);
    read(0, b);
    wait_all_idle();
    expect_writeback("one_way_two_misses", a, 1, 64'h1);
    expect_writeback("one_way_two_misses", b, 1, 64'h2);
    expect_reads("one_way_two_misses", a, 2);
    expect_reads("one_way_two_misses", b, 2);
  endtask

  // shared_mask_victims: two misses with overlapping masks take different
  // ways. A is brought in by requester 2, so that both pointers start at way
  // 0; the second variant puts the misses a round apart, so that only the
  // rule on other misses' victims keeps them apart.
  task automatic case_shared_mask_victims();
    mask_union[0] |= 8'h03;
    mask_union[1] |= 8'h03;
    configure(16'h0100, 64'h03);
    configure(16'h0108, 64'h03);
    wait_all_idle();
    for (int variant = 0; variant < 2; variant++) begin
      bit [31:0] a;
      bit [31:0] b;
      bit [31:0] c;
      longint    t;
      int        set;
      progress($sformatf("case shared_mask_victims, misses %0d cycles apart", variant == 0 ? 1 : 9));
      set = variant == 0 ? 28 : 6;
      a = case_line(7, 0, set);
      b = case_line(7, 1, set);
      c = case_line(7, 2, set);
      read(2, a);
      wait_all_idle();
      t = next_entry(0, cycle + 12);
      timed_read(0, b, t);
      timed_read(1, c, t + (variant == 0 ? 1 : 9));
      check_timed_pops("shared_mask_victims");
      for (int r = 0; r < 2; r++) begin
        read(r, b);
        read(r, c);
      end
      wait_all_idle();
      expect_reads("shared_mask_victims", b, 1);
      expect_reads("shared_mask_victims", c, 1);
      read(0, a);
      read(1, a);
      wait_all_idle();
      expect_reads("shared_mask_victims", a, 1);
    end
    configure(16'h0100, 64'h01);
    configure(16'h0108, 64'h02);
    wait_all_idle();
  endtask

  // victim_after_no_victim: requester 1 may take only way 3, which requester
  // 3's held refill keeps, so its lookup chooses no way. Requester 2 looks up
  // a cycle later with ways 0 and 1 and its pointer at way 0, and must take
  // way 0, since no way was chosen one cycle earlier.
  task automatic case_victim_after_no_victim();
    bit [31:0] first;
    bit [31:0] second;
    longint    t;
    progress("case victim_after_no_victim");
    mask_union[1] |= 8'h08;
    mask_union[2] |= 8'h03;
    mask_union[4] |= 8'h02;
    configure(16'h0108, 64'h08);
    configure(16'h0110, 64'h03);
    configure(16'h0120, 64'h02);
    wait_all_idle();

    // Leave dirty lines in ways 0 and 1
    first = case_line(16, 0, 11);
    second = case_line(16, 1, 11);
    write(0, first, 64'h0000_0000_0016_0000);
    write(4, second, 64'h0000_0000_0016_0001);
    wait_all_idle();

    // Hold requester 3's refill into way 3, then miss with requesters 1 and 2
    dram_r_hold = 1;
    read(3, case_line(16, 2, 11));
    wait_for_reads("victim_after_no_victim", case_line(16, 2, 11), 1);
    t = next_entry(1, cycle + 12);
    timed_read(1, case_line(16, 3, 11), t);
    timed_read(2, case_line(16, 4, 11), t + 1);
    wait_for_reads("victim_after_no_victim", case_line(16, 4, 11), 1);
    wait_cycles(20);
    dram_r_hold = 0;
    check_timed_pops("victim_after_no_victim");

    // Check which dirty line requester 2 evicted
    for (int i = 0; i < 2000 && (writes_of(first) + writes_of(second) == 0 || dram_writes_open != 0); i++)
      wait_cycles(1);
    if (writes_of(second) != 0)
      fail($sformatf("victim_after_no_victim: requester 2, a cycle after requester 1's lookup that chose no way, took way 1 and wrote back %08h, not way 0 with %08h",
                     second, first));
    expect_writeback("victim_after_no_victim", first, 1, 64'h0000_0000_0016_0000);
    read(0, first);
    read(4, second);
    wait_all_idle();
    expect_reads("victim_after_no_victim", first, 2);
    expect_reads("victim_after_no_victim", second, 1);

    // Restore the way masks
    configure(16'h0108, 64'h02);
    configure(16'h0110, 64'h04);
    configure(16'h0120, 64'h10);
    wait_all_idle();
  endtask

  // miss_on_victim_line: a dirty victim's line is fetched only after its B
  task automatic case_miss_on_victim_line();
    bit [31:0] a;
    bit [31:0] b;
    longint    t;
    progress("case miss_on_victim_line");
    a = case_line(8, 0, 29);
    b = case_line(8, 1, 29);
    write(0, a, 64'h0000_0000_0000_0001);
    wait_all_idle();
    dram_ar_hold = 1;
    t = next_entry(0, cycle + 12);
    timed_read(0, b, t);
    timed_read(1, a, t + 1);
    write(1, a, 64'h0000_0000_0000_0002);
    wait_cycles(100);
    dram_ar_hold = 0;
    check_timed_pops("miss_on_victim_line");
    expect_writeback("miss_on_victim_line", a, 1, 64'h1);
    expect_reads("miss_on_victim_line", a, 2);
    read(2, a);
    wait_all_idle();
  endtask

  // victim_made_dirty: writes to a clean victim's line miss and fetch it again
  task automatic case_victim_made_dirty();
    bit [31:0] a;
    bit [31:0] b;
    longint    t;
    progress("case victim_made_dirty");
    a = case_line(9, 0, 30);
    b = case_line(9, 1, 30);
    read(0, a);
    wait_all_idle();
    dram_ar_hold = 1;
    t = next_entry(0, cycle + 12);
    timed_read(0, b, t);
    timed_write(1, a, 64'h0000_0000_0000_0003, 8'hFF, t + 1);
    write(1, a, 64'h0000_0000_0000_0003);
    wait_cycles(100);
    dram_ar_hold = 0;
    check_timed_pops("victim_made_dirty");
    expect_reads("victim_made_dirty", a, 2);
    read(2, a);
    wait_all_idle();
  endtask

  // victim_with_pending_write: a victim holding another requester's pending
  // write is evicted with that write's data
  task automatic case_victim_with_pending_write();
    bit [31:0] a;
    bit [31:0] b;
    longint    t;
    progress("case victim_with_pending_write");
    a = case_line(10, 0, 31);
    b = case_line(10, 1, 31);
    read(0, a);
    wait_all_idle();
    t = next_entry(0, cycle + 20);
    timed_write(1, a, 64'h0000_0000_0000_0009, 8'hFF, t + 1);
    timed_read(0, b, t + 8);
    check_timed_pops("victim_with_pending_write");
    expect_writeback("victim_with_pending_write", a, 1, 64'h9);
    read(2, a);
    wait_all_idle();
  endtask

  // victim_read_other_way_write: requester 1's write hits in way 0 around the
  // victim read of requester 4's dirty line in way 4 of the same set, and
  // must not move that miss's response. The R beats are released one cycle
  // after a slot of requester 4, so that the last beat reaches the bank about
  // four cycles clear of a slot boundary on either side. The case runs on
  // every bank because a fault in one bank instance is seen only there.
  task automatic case_victim_read_other_way_write();
    bit [18:0] tag_base;
    bit [31:0] other;
    bit [31:0] victim;
    bit [31:0] fresh;
    bit [7:0]  writer_byte;
    bit [7:0]  owner_byte;
    int        set;
    longint    t;
    longint    released;
    longint    victim_offset;
    longint    write_slot;
    int        tag;
    int        latency;
    int        reference;
    int        offsets [3] = '{-11, -3, 5};
    string     placement;
    progress("case victim_read_other_way_write");
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    mask_union[1] |= 8'h01;
    configure(16'h0108, 64'h01);
    wait_all_idle();

    tag_base = 19'h01000 + 19'(16 * 19);
    for (int bank = 0; bank < BANKS; bank++) begin
      // Use set 10 on banks 1 to 3, which no other case of this run touches
      set = bank == 0 ? 9 : 10;
      writer_byte = {4'(bank), 4'h1};
      owner_byte = {4'(bank), 4'h4};
      progress($sformatf("victim_read_other_way_write: bank %0d, set %0d", bank, set));

      // Bring the other line into way 0 and leave a dirty line in way 4
      other = make_addr(tag_base, set, bank, 0);
      victim = make_addr(tag_base + 19'd1, set, bank, 0);
      read(1, other);
      write(4, victim, {48'h0000_0000_0019, owner_byte, 8'h00});
      wait_all_idle();

      // Take the reference first, then one write hit in each slot of requester 1
      reference = 0;
      victim_offset = 0;
      for (int step = 0; step <= 3; step++) begin
        fresh = make_addr(tag_base + 19'(2 + step), set, bank, 0);
        dram_r_hold = 1;
        t = next_slot(4, bank, cycle + 12);
        timed_read(4, fresh, t);
        tag = last_tag(4);
        wait_for_reads("victim_read_other_way_write", fresh, 1);
        released = t + 1;
        while (released < cycle + 32)
          released += 16;
        if (step > 0) begin
          write_slot = released + victim_offset + offsets[step - 1];
          if (slot_owner(bank, write_slot) != 1)
            fail($sformatf("victim_read_other_way_write: cycle %0d is not a slot of requester 1 on bank %0d",
                           write_slot, bank));
          timed_write(1, word_of(other, step), {48'h0000_0000_0019, writer_byte, 8'(step)}, 8'hFF, write_slot);
        end
        wait_cycles(int'(released - cycle));
        dram_r_hold = 0;
        check_timed_pops("victim_read_other_way_write");

        // Compare the response with the reference
        latency = int'(response_cycle(4, tag) - released);
        if (step == 0) begin
          reference = latency;
          victim_offset = reference - RESPONSE_CYCLE - SLOT_DISTANCE;
          progress($sformatf("victim_read_other_way_write: lone miss on bank %0d answered %0d cycles after its R beats were released",
                             bank, reference));
        end else begin
          if (offsets[step - 1] < 0)
            placement = $sformatf("%0d cycles before", -offsets[step - 1]);
          else
            placement = $sformatf("%0d cycles after", offsets[step - 1]);
          progress($sformatf("victim_read_other_way_write: write hit %s the victim-read slot, miss answered after %0d cycles",
                             placement, latency));
          if (latency != reference)
            fail($sformatf("victim_read_other_way_write: requester 4's miss on %08h (bank %0d) was answered %0d cycles after its R beats were released, not %0d, with requester 1's write hit in way 0 popped %s its victim-read slot",
                           fresh, bank, latency, reference, placement));
        end
        expect_writeback("victim_read_other_way_write", victim, 1, {48'h0000_0000_0019, owner_byte, 8'(step)});

        // Make the new line dirty for the next miss
        victim = fresh;
        write(4, victim, {48'h0000_0000_0019, owner_byte, 8'(step + 1)});
        wait_all_idle();
      end

      // Read the written words back and check that every write hit
      for (int w = 0; w < 4; w++)
        read(2, word_of(other, w));
      wait_all_idle();
      expect_reads("victim_read_other_way_write", other, 1);
    end

    // Restore the way mask
    configure(16'h0108, 64'h02);
    wait_all_idle();
  endtask

  // victim_under_shared_writes: requesters 1 to 7 keep writing a line that
  // sits in requester 0's only way while requester 0 misses in that set. The
  // miss takes the way in its own lookup, the writes popped before that
  // lookup reach the writeback, and the later ones fetch the line again.
  bit writers_on = 0;

  task automatic case_victim_under_shared_writes();
    bit [31:0] shared;
    bit [31:0] other;
    bit [63:0] snapshot [8];
    longint    snapshot_pop [8];
    longint    lookup;
    longint    stop;
    int        tag;
    int        pending_at_lookup;
    progress("case victim_under_shared_writes");
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    shared = make_addr(19'h01A00, 5, 0, 0);
    other = make_addr(19'h01A01, 5, 0, 0);
    read(0, shared);
    wait_all_idle();

    // Start the writers, each on its own word, as fast as their slots allow
    write_log.delete();
    log_writes = 1;
    writers_on = 1;
    for (int r = 1; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          int count;
          count = 0;
          while (writers_on) begin
            if (send_queue[requester].size() + live_count[requester] < 2) begin
              write(requester, word_of(shared, requester), {16'hC4C4, 8'(requester), 8'h00, 32'(count)});
              count++;
            end else begin
              @(tick);
            end
          end
          workers--;
        end
      join_none
    end
    wait_cycles(100);

    // Miss in the set and keep the writers going past the bound
    read(0, other);
    tag = last_tag(0);
    stop = cycle + miss_bound() + 200;
    progress($sformatf("requester 0 misses while seven requesters write the line, writers stop in cycle %0d", stop));
    while (cycle < stop)
      wait_cycles(1);
    writers_on = 0;
    wait (workers == 0);
    wait_all_idle();
    wait_cycles(MODEL_LAG + 2);
    log_writes = 0;
    check_miss_bound("victim_under_shared_writes", 0, tag);

    // Take the last write of each word popped before the miss's lookup
    lookup = inflight[0][tag].model_pop;
    pending_at_lookup = 0;
    for (int w = 0; w < 8; w++) begin
      snapshot[w] = initial_word(word_index(word_of(shared, w)));
      snapshot_pop[w] = -1;
    end
    foreach (write_log[i]) begin
      int w;
      w = int'(write_log[i].addr[5:3]);
      if (write_log[i].addr[31:6] != shared[31:6] || write_log[i].model_pop >= lookup)
        continue;
      if (write_log[i].model_pop > snapshot_pop[w]) begin
        snapshot_pop[w] = write_log[i].model_pop;
        snapshot[w] = write_log[i].wdata;
      end
      if (write_log[i].model_pop > lookup - SLOT_DISTANCE)
        pending_at_lookup++;
    end
    progress($sformatf("%0d writes logged, %0d still owed a write-back at the miss's lookup in cycle %0d",
                       write_log.size(), pending_at_lookup, lookup));
    if (pending_at_lookup == 0)
      fail("victim_under_shared_writes: no write was pending at requester 0's lookup, so the case was not set up");

    // Check for one writeback with those words and one fetch for the later writes
    if (writes_of(shared) != 1)
      fail($sformatf("victim_under_shared_writes: %0d AWs for the shared line, expected 1", writes_of(shared)));
    for (int w = 0; w < 8; w++)
      if (dram_read_word(word_index(word_of(shared, w))) !== snapshot[w])
        fail($sformatf("victim_under_shared_writes: the writeback carried %016h in word %0d, not %016h, the last write popped before the lookup",
                       dram_read_word(word_index(word_of(shared, w))), w, snapshot[w]));
    expect_reads("victim_under_shared_writes", shared, 2);
    for (int w = 0; w < 8; w++)
      read(0, word_of(shared, w));
    wait_all_idle();
    write_log.delete();
  endtask

  // Every requester's pending-write entry meets a miss into every way: the
  // way masks are rotated, and the miss comes five slots after the write,
  // when only the entry itself marks the way
  task automatic pending_write_every_way();
    for (int rotation = 0; rotation < REQUESTERS; rotation++) begin
      progress($sformatf("pending writes in every way, way masks rotated by %0d", rotation));
      set_way_masks(rotation);
      for (int writer = 0; writer < REQUESTERS; writer++) begin
        bit [31:0] a;
        bit [31:0] b;
        bit [63:0] data;
        int        owner;
        longint    write_slot;
        owner = (writer + 5) % REQUESTERS;
        a = make_addr(19'h01400 + 19'(16 * rotation + 2 * writer), 31, 0, 0);
        b = make_addr(19'h01401 + 19'(16 * rotation + 2 * writer), 31, 0, 0);
        data = {32'h9000_0000, 8'(rotation), 8'(writer), 16'h0009};
        read(owner, a);
        wait_all_idle();
        write_slot = next_slot(writer, 0, cycle + 20);
        timed_write(writer, a, data, 8'hFF, write_slot);
        timed_read(owner, b, write_slot + 5);
        check_timed_pops("pending_write_every_way");
        expect_writeback("pending_write_every_way", a, 1, data);
        read(writer, a);
      end
      wait_all_idle();
    end
    set_way_masks(0);
  endtask

  // Give requester r way r + rotation alone
  task automatic set_way_masks(int rotation);
    for (int r = 0; r < REQUESTERS; r++)
      configure(16'h0100 + 16'(8 * r), 64'(1 << ((r + rotation) % REQUESTERS)));
    wait_all_idle();
    for (int r = 0; r < REQUESTERS; r++)
      mask_union[r] = 8'(1 << ((r + rotation) % REQUESTERS));
  endtask

  // Two requesters write the two words of one quarter
  // in adjacent slots, and a third reads the second word while both
  // pending-write entries hold the line. The word held all ones before, so
  // an entry that missed the second write shows in the read.
  function automatic bit [31:0] quarter_line(int bank, int writer, int half);
    return make_addr(19'h01600 + 19'(2 * writer + half), 16 + 2 * writer + half, bank, 0);
  endfunction

  task automatic two_writes_one_quarter();
    progress("two writes in one quarter, every bank, writer and word");
    for (int bank = 0; bank < BANKS; bank++)
      for (int writer = 0; writer < REQUESTERS; writer++)
        for (int half = 0; half < 2; half++)
          write(writer, word_of(quarter_line(bank, writer, half), 2 * (writer % 4) + half), '1);
    wait_all_idle();
    for (int bank = 0; bank < BANKS; bank++)
      for (int writer = 0; writer < REQUESTERS; writer++)
        for (int half = 0; half < 2; half++) begin
          bit [31:0] a;
          int        quarter;
          longint    t;
          a = quarter_line(bank, writer, half);
          quarter = writer % 4;
          t = next_slot(writer, bank, cycle + 12);
          timed_write(writer, word_of(a, 2 * quarter + 1 - half), {32'h0A0A_0000, 8'(bank), 8'(writer), 16'(half)},
                      8'hFF, t);
          timed_write((writer + 1) % REQUESTERS, word_of(a, 2 * quarter + half), 64'd0, 8'hFF, t + 1);
          timed_read((writer + 4) % REQUESTERS, word_of(a, 2 * quarter + half), t + 4);
          check_timed_pops("two_writes_one_quarter");
        end
  endtask

  // With every way open to every requester, a miss never
  // takes the victim of another requester's outstanding miss. Both pointers
  // of each pair are still 0, so without that rule both would take way 0.
  task automatic shared_way_pairs();
    progress("misses of two requesters in one set with every way open");
    for (int r = 0; r < REQUESTERS; r++) begin
      mask_union[r] = 8'hFF;
      configure(16'h0100 + 16'(8 * r), 64'hFF);
    end
    wait_all_idle();
    for (int first = 0; first < REQUESTERS; first++) begin
      bit [31:0] a;
      bit [31:0] b;
      int        second;
      longint    t;
      second = (first + 1) % REQUESTERS;
      a = make_addr(19'h01300 + 19'(2 * first), 12 + first, 0, 0);
      b = make_addr(19'h01301 + 19'(2 * first), 12 + first, 0, 0);

      // Hold the ARs so that the first miss is outstanding at the second lookup
      dram_ar_hold = 1;
      t = next_entry(first, cycle + 12);
      timed_read(first, a, t);
      timed_read(second, b, t + 9);
      wait_cycles(40);
      dram_ar_hold = 0;
      check_timed_pops("shared_way_pairs");
      read(first, b);
      read(second, a);
      wait_all_idle();
      expect_reads("shared_way_pairs", a, 1);
      expect_reads("shared_way_pairs", b, 1);
    end
    set_way_masks(0);
  endtask

  // check_byte_copies: every pending-write entry takes the check byte of a
  // word that the next requester writes in another quarter of the line. The
  // word held all ones, whose check byte is not that of zero, so an entry
  // left with the old byte spoils the check row that a read combines.
  function automatic bit [31:0] copy_line(int entry, int word);
    return make_addr(19'h01700 + 19'(entry), 14 + word / 4, word % 4, 0);
  endfunction

  task automatic case_check_byte_copies();
    progress("case check_byte_copies, every pending-write entry and word");
    for (int entry = 0; entry < REQUESTERS; entry++)
      for (int word = 0; word < 8; word++)
        write(entry, word_of(copy_line(entry, word), word), '1);
    wait_all_idle();

    for (int entry = 0; entry < REQUESTERS; entry++)
      for (int word = 0; word < 8; word++) begin
        bit [31:0] a;
        longint    t;
        a = copy_line(entry, word);
        t = next_slot(entry, word % 4, cycle + 12);
        timed_write(entry, word_of(a, word ^ 4), {32'h0C0C_0000, 8'(entry), 8'(word), 16'h0004}, 8'hFF, t);
        timed_write((entry + 1) % REQUESTERS, word_of(a, word), 64'd0, 8'hFF, t + 1);
        timed_read((entry + 4) % REQUESTERS, word_of(a, word), t + 4);
        check_timed_pops("check_byte_copies");
      end

    // Read the words again from the array, after both write-backs
    for (int entry = 0; entry < REQUESTERS; entry++)
      for (int word = 0; word < 8; word++)
        read((entry + 4) % REQUESTERS, word_of(copy_line(entry, word), word));
    wait_all_idle();
  endtask

  // miss_during_writeback: no AR for a line until its writeback's B
  task automatic case_miss_during_writeback();
    bit [31:0] a;
    bit [31:0] b;
    int        tag;
    longint    released;
    progress("case miss_during_writeback");
    a = case_line(11, 0, 0);
    b = case_line(11, 1, 0);
    write(0, a, 64'h0000_0000_0000_0001);
    wait_all_idle();
    dram_b_hold = 1;
    read(0, b);
    for (int i = 0; i < 2000 && writes_of(a) == 0; i++)
      wait_cycles(1);
    read(1, a);
    tag = last_tag(1);
    wait_cycles(150);
    released = cycle;
    dram_b_hold = 0;
    wait_all_idle();
    if (response_cycle(1, tag) <= released)
      fail("miss_during_writeback: the read was answered while the writeback's B was held");
    expect_writeback("miss_during_writeback", a, 1, 64'h1);
    expect_reads("miss_during_writeback", a, 2);
  endtask

  // write_responses_in_a_row: eight writebacks, two per bank, wait for their
  // B responses, which the DRAM then gives in eight consecutive cycles.
  // axi_bready must stay high throughout. The monitor fails at the first low
  // cycle, ahead of the DRAM model's RREADY and BREADY comparison.
  bit     bready_watch = 0;
  int     b_taken = 0;
  longint first_b_cycle = 0;
  longint last_b_cycle = 0;

  always @(posedge mem_clk) begin
    if (bready_watch && mem_rst_n) begin
      if (axi_bready !== 1'b1)
        fail($sformatf("write_responses_in_a_row: axi_bready low in mem_clk cycle %0d while the memory side runs, with %0d of the eight held B responses taken (the last in cycle %0d)",
                       dram.mem_cycle, b_taken, last_b_cycle));
      if (axi_bvalid === 1'b1 && axi_bready === 1'b1) begin
        if (b_taken == 0)
          first_b_cycle = dram.mem_cycle;
        last_b_cycle = dram.mem_cycle;
        b_taken++;
      end
    end
  end

  function automatic bit [31:0] held_line(int requester, int fresh);
    return make_addr(19'h01110 + 19'(8 * fresh + requester), 15, requester % BANKS, requester);
  endfunction

  task automatic case_write_responses_in_a_row();
    progress("case write_responses_in_a_row");
    dram_profile(100, 4, 0, 4, 0, 0, 0);

    // Leave one dirty line in the own way of every requester
    for (int r = 0; r < REQUESTERS; r++)
      write(r, held_line(r, 0), 64'hB0B0_0000_0000_0000 | 64'(r));
    wait_all_idle();
    for (int i = 0; i < 2000 && dram_writes_open != 0; i++)
      wait_cycles(1);

    // Evict them all while the DRAM holds every B response
    dram_b_hold = 1;
    for (int r = 0; r < REQUESTERS; r++)
      read(r, held_line(r, 1));
    wait_all_idle();
    for (int i = 0; i < 2000 && dram_writes_open < 8; i++)
      wait_cycles(1);
    if (dram_writes_open != 8)
      fail($sformatf("write_responses_in_a_row: %0d writebacks wait for their B response, not eight", dram_writes_open));

    // Release the responses and watch BREADY
    b_taken = 0;
    bready_watch = 1;
    dram_b_hold = 0;
    for (int i = 0; i < 200 && dram_writes_open != 0; i++)
      wait_cycles(1);
    wait_cycles(20);
    bready_watch = 0;
    progress($sformatf("write_responses_in_a_row: %0d B responses taken in mem_clk cycles %0d to %0d",
                       b_taken, first_b_cycle, last_b_cycle));
    if (b_taken != 8 || last_b_cycle - first_b_cycle != 7)
      fail($sformatf("write_responses_in_a_row: %0d B responses over mem_clk cycles %0d to %0d, not eight in a row",
                     b_taken, first_b_cycle, last_b_cycle));
    for (int r = 0; r < REQUESTERS; r++)
      expect_writeback("write_responses_in_a_row", held_line(r, 0), 1, 64'hB0B0_0000_0000_0000 | 64'(r));
  endtask

  // miss_grant_twice: misses offered by one bank in consecutive cycles
  task automatic case_miss_grant_twice();
    longint t;
    // FILL_LINES = 1 can't be built at the ports (no parameter override), and
    // the grant spacing is inside the bank, so three misses in consecutive
    // slots fill both entries; the DRAM model checks the ARIDs and lines.
    progress("case miss_grant_twice");
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    t = next_entry(0, cycle + 12);
    for (int r = 0; r < 3; r++)
      timed_read(r, case_line(12, r, 6), t + r);
    check_timed_pops("miss_grant_twice");
    for (int r = 0; r < 3; r++)
      expect_reads("miss_grant_twice", case_line(12, r, 6), 1);
  endtask

  // writeback_out_of_budget: requesters 1 and 2 spend a budget of 1 on misses
  // with dirty victims in bank 0, and requester 3 then misses there twice with
  // dirty victims of its own while 1 and 2 wait for the next reload
  function automatic bit [31:0] budget_line(int requester, int set_index, int fresh);
    return make_addr(19'h03100 + 19'(16 * fresh + requester), 20 + set_index, 0, 0);
  endfunction

  function automatic bit [63:0] budget_data(int requester, int set_index);
    return 64'hB0D0_0000_0000_0000 | 64'(16 * requester + set_index);
  endfunction

  task automatic case_writeback_out_of_budget();
    int tag;
    progress("case writeback_out_of_budget");
    dram_profile(100, 8, 0, 4, 0, 0, 0);

    // Leave two dirty lines of requesters 1 to 3 in sets 20 and 21
    for (int r = 1; r < 4; r++)
      for (int s = 0; s < 2; s++)
        write(r, budget_line(r, s, 0), budget_data(r, s));
    wait_all_idle();

    // Give requesters 1 and 2 a budget of 1 from the next reload on
    configure(16'h0280, 64'd4096);
    configure(16'h0208, 64'd1);
    configure(16'h0210, 64'd1);
    wait_idle(0);
    wait_cycles(300);

    // Spend them on the first miss, so that the second waits for the reload
    for (int r = 1; r < 3; r++)
      for (int s = 0; s < 2; s++)
        read(r, budget_line(r, s, 1));
    for (int i = 0; i < 2000 && send_queue[1].size() + live_count[1] + send_queue[2].size() + live_count[2] > 2; i++)
      wait_cycles(1);
    wait_cycles(40);
    for (int r = 1; r < 3; r++)
      if (live_count[r] != 1)
        fail($sformatf("writeback_out_of_budget: requester %0d has %0d misses open, not one held by its budget",
                       r, live_count[r]));

    // Miss twice on requester 3 with dirty victims
    for (int s = 0; s < 2; s++) begin
      read(3, budget_line(3, s, 1));
      tag = last_tag(3);
      wait_idle(3, 8000);
      wait_cycles(MODEL_LAG + 2);
      check_miss_bound("writeback_out_of_budget", 3, tag);
    end
    for (int s = 0; s < 2; s++)
      expect_writeback("writeback_out_of_budget", budget_line(3, s, 0), 1, budget_data(3, s));

    // Check that the spent budgets held the misses but not their writebacks
    for (int r = 1; r < 3; r++) begin
      if (live_count[r] == 0)
        fail($sformatf("writeback_out_of_budget: requester %0d's second miss was served before the reload", r));
      if (writes_of(budget_line(r, 0, 0)) != 1)
        fail($sformatf("writeback_out_of_budget: requester %0d's dirty victim was not written back while its budget was spent", r));
    end

    // Put the budgets back before the reload that frees the waiting misses
    configure(16'h0208, 64'd8);
    configure(16'h0210, 64'd8);
    configure(16'h0280, 64'd256);
    wait_idle(0);
    wait_idle(1, 6000);
    wait_idle(2, 6000);
    for (int r = 1; r < 3; r++)
      for (int s = 0; s < 2; s++)
        expect_writeback("writeback_out_of_budget", budget_line(r, s, 0), 1, budget_data(r, s));
    wait_cycles(300);
  endtask

  // miss_pointer_per_bank: requesters 5, 6 and 7 keep both fill entries of
  // bank 0 busy while requester 4 is granted on banks 1 to 3, so that a
  // pointer shared by the banks would pass requester 3 at every grant.
  // Requester 3's misses on bank 0 must still come within the bound.
  bit pattern_on = 0;

  function automatic bit [31:0] pattern_line(int requester, int count);
    if (requester == 4)
      return make_addr(19'h03400 + 19'(8 * (count / 96) + requester), (count / 3) % 32, 1 + count % 3, requester);
    return make_addr(19'h03400 + 19'(8 * (count / 32) + requester), count % 32, 0, requester);
  endfunction

  task automatic case_miss_pointer_per_bank();
    int tag;
    int answered_before [REQUESTERS];
    int answered_meanwhile [REQUESTERS];
    progress("case miss_pointer_per_bank");
    for (int r = 0; r < REQUESTERS; r++)
      answered_meanwhile[r] = 0;
    dram_profile(100, 8, 0, 4, 0, 0, 0);
    set_budgets(255);
    wait_cycles(300);

    // Start the pattern
    pattern_on = 1;
    for (int r = 4; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          int count;
          count = 0;
          while (pattern_on) begin
            if (send_queue[requester].size() + live_count[requester] < (requester == 4 ? 3 : 2)) begin
              read(requester, pattern_line(requester, count));
              count++;
            end else begin
              @(tick);
            end
          end
          workers--;
        end
      join_none
    end
    wait_cycles(200);

    // Miss four times on requester 3 in bank 0, each after the last is answered
    for (int i = 0; i < 4; i++) begin
      longint stop;
      for (int r = 4; r < REQUESTERS; r++)
        answered_before[r] = responses_of[r];
      read(3, make_addr(19'h03500 + 19'(i), 4 * i + 1, 0, 3));
      tag = last_tag(3);
      stop = cycle + miss_bound() + 400;
      while (!requester_idle(3) && cycle < stop)
        wait_cycles(1);
      if (!requester_idle(3))
        break;
      for (int r = 4; r < REQUESTERS; r++)
        answered_meanwhile[r] += responses_of[r] - answered_before[r];
      wait_cycles(MODEL_LAG + 2);
      check_miss_bound("miss_pointer_per_bank", 3, tag);
    end

    // Measure a starved miss once the pattern stops
    pattern_on = 0;
    wait (workers == 0);
    wait_all_idle();
    wait_cycles(MODEL_LAG + 2);
    check_miss_bound("miss_pointer_per_bank", 3, tag);

    // Check that the pattern ran while requester 3 waited
    progress($sformatf("requesters 4 to 7 had %0d, %0d, %0d and %0d misses answered while requester 3 waited",
                       answered_meanwhile[4], answered_meanwhile[5], answered_meanwhile[6], answered_meanwhile[7]));
    if (answered_meanwhile[4] < 4 || answered_meanwhile[5] + answered_meanwhile[6] + answered_meanwhile[7] < 4)
      fail("miss_pointer_per_bank: requesters 4 to 7 did not keep missing while requester 3 waited");
  endtask

  // owed_work_close_slots: slots less than four cycles apart are left idle
  function automatic slot_table_t close_table();
    slot_table_t table_bits;
    int          owner;
    for (int e = 0; e < 16; e++) begin
      if (e < 4)
        owner = 0;
      else if (e >= 8 && e < 12)
        owner = 1;
      else
        owner = 2 + (e % 6);
      table_bits[16 * e +: 4] = {1'b1, 3'(owner)};
      for (int b = 1; b < BANKS; b++)
        table_bits[16 * e + 4 * b +: 4] = {1'b1, 3'((owner + b) % 8)};
    end
    return table_bits;
  endfunction

  task automatic case_owed_work_close_slots();
    bit [31:0] a;
    bit [31:0] b;
    progress("case owed_work_close_slots");
    a = case_line(13, 0, 5);
    b = case_line(13, 1, 5);
    write_shadow(close_table());
    commit_table(close_table());
    wait_cycles(80);
    read(0, a);
    wait_all_idle();
    write(0, a, 64'h0000_0000_0000_0005);
    read(0, a);
    write(0, b, 64'h0000_0000_0000_0006);
    read(0, b);
    wait_all_idle();
    expect_reads("owed_work_close_slots", a, 1);
    expect_reads("owed_work_close_slots", b, 1);
    write_shadow(default_table());
    commit_table(default_table());
    wait_all_idle();
  endtask

  // hit_after_wait: requester 1 holds bank 0 in entries 1, 6, 8 and 9. Its
  // read of a line that requester 3 is fetching waits and then hits in entry
  // 1, whose hit report frees the bank for the miss popped in entry 6. The
  // read behind that miss must wait for the miss's response.
  function automatic slot_table_t crowded_table();
    slot_table_t table_bits;
    table_bits = default_table();
    table_bits[16 * 6 +: 4] = {1'b1, 3'd1};
    table_bits[16 * 8 +: 4] = {1'b1, 3'd1};
    return table_bits;
  endfunction

  task automatic case_hit_after_wait();
    bit [31:0] fetched;
    bit [31:0] missed;
    bit [31:0] cached;
    int        wait_tag;
    int        miss_tag;
    int        hit_tag;
    longint    t;
    longint    miss_answer;
    longint    expected;
    progress("case hit_after_wait");
    if (!table_legal(crowded_table()))
      fail("hit_after_wait: the slot table of the case is not legal");
    fetched = case_line(16, 0, 12);
    missed = case_line(16, 1, 13);
    cached = case_line(16, 2, 14);
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    write_shadow(crowded_table());
    commit_table(crowded_table());
    wait_cycles(80);
    read(1, cached);
    wait_all_idle();

    // Requester 3 misses in entry 3, and requester 1 meets it in entry 6
    t = next_entry(3, cycle + 12);
    timed_read(3, fetched, t);
    timed_read(1, word_of(fetched, 1), t + 3);
    wait_tag = last_tag(1);
    read(1, missed);
    miss_tag = last_tag(1);
    read(1, word_of(cached, 1));
    hit_tag = last_tag(1);

    // Wait for the miss, then give the read behind it a round and a half
    while ((send_queue[1].size() > 0 || inflight_live[1][miss_tag]) && cycle < t + 2000)
      wait_cycles(1);
    if (inflight_live[1][miss_tag])
      fail($sformatf("hit_after_wait: requester 1 read of %08h (tag %0d), behind the waiting read, got no response",
                     missed, miss_tag));
    miss_answer = response_cycle(1, miss_tag);
    wait_cycles(24);
    if (inflight_live[1][hit_tag])
      fail($sformatf("hit_after_wait: requester 1 read of cached %08h (tag %0d) got no response in the 24 cycles after the miss ahead of it was answered in cycle %0d (waiting read answered in cycle %0d)",
                     word_of(cached, 1), hit_tag, miss_answer, response_cycle(1, wait_tag)));

    // Check the hit popped at or after the miss's response
    expected = next_slot(1, 0, miss_answer) + RESPONSE_CYCLE;
    if (response_cycle(1, hit_tag) != expected)
      fail($sformatf("hit_after_wait: requester 1 read of cached %08h answered in cycle %0d, not in cycle %0d (cycle 8 of its first slot at or after the miss answered in cycle %0d)",
                     word_of(cached, 1), response_cycle(1, hit_tag), expected, miss_answer));
    check_timed_pops("hit_after_wait");
    expect_reads("hit_after_wait", fetched, 1);
    progress($sformatf("hit_after_wait: waiting read answered in cycle %0d, miss in cycle %0d, hit in cycle %0d",
                       response_cycle(1, wait_tag), miss_answer, response_cycle(1, hit_tag)));

    // Restore the default table
    write_shadow(default_table());
    commit_table(default_table());
    wait_all_idle();
  endtask

  // refill_error_dirty_victim: a failed refill puts its dirty victim back
  task automatic case_refill_error_dirty_victim();
    bit [31:0] a;
    bit [31:0] b;
    progress("case refill_error_dirty_victim");
    a = case_line(14, 0, 10);
    b = case_line(14, 1, 10);
    write(0, a, 64'h0000_0000_0000_0004);
    wait_all_idle();
    dram_slverr_line = b;
    dram_slverr_on = 1;
    read(0, b, 0, EXPECT_ERROR);
    wait_all_idle();
    dram_slverr_on = 0;
    read(0, a);
    read(1, a);
    wait_all_idle();
    expect_reads("refill_error_dirty_victim", a, 1);
    if (writes_of(a) != 0)
      fail("refill_error_dirty_victim: the dirty victim was written back though its miss failed");
    read(0, case_line(14, 2, 10));
    wait_all_idle();
    expect_writeback("refill_error_dirty_victim", a, 1, 64'h4);
  endtask

  // mem_reset_fill_waiting: a memory reset answers a granted miss with an error
  task automatic case_mem_reset_fill_waiting();
    bit [31:0] a;
    bit [31:0] b;
    progress("case mem_reset_fill_waiting");
    a = case_line(15, 0, 11);
    b = case_line(15, 1, 11);
    dram_profile(100, 4, 0, 4, 0, 0, 0);
    write(0, a, 64'h0000_0000_0000_0008);
    wait_all_idle();
    dram_r_hold = 1;
    read(0, b, 0, EXPECT_ERROR);
    wait_for_reads("mem_reset_fill_waiting", b, 1);
    #0.3;
    mem_rst_n = 0;
    repeat (20) @(posedge mem_clk);
    #0.2;
    mem_rst_n = 1;
    dram_r_hold = 0;
    wait_all_idle();
    read(0, a);
    read(1, a);
    wait_all_idle();
    expect_reads("mem_reset_fill_waiting", a, 1);
    read(0, b);
    wait_all_idle();
    expect_reads("mem_reset_fill_waiting", b, 2);
  endtask

  task automatic test_config_midtraffic();
    slot_table_t rotated;
    slot_table_t broken;
    longint      accepted_at;
    int          tag;
    rotated = rotated_table();
    dram_profile(70, 10, 30, 4, 20, 10, 1);

    // Traffic on requesters 1 to 7 throughout
    for (int r = 1; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 250, 19'h00800, 4, 4, 40, 4);
          workers--;
        end
      join_none
    end
    wait_cycles(150);

    // Rewrite the table in mid-traffic
    progress("valid slot table rewrite");
    write_shadow(rotated);
    commit_table(rotated);
    wait_cycles(200);

    // Refused packets change nothing
    progress("refused packets");
    configure(16'h0018, 64'h0000_0000_0000_00AA, EXPECT_ERROR);
    broken = rotated;
    for (int e = 0; e < 16; e++)
      if (broken[16 * e +: 4] == 4'b1110)
        broken[16 * e +: 4] = 4'h0;
    write_shadow(broken);
    configure(16'h0080, 64'd0, EXPECT_ERROR);
    configure(16'h0100 + 16'd24, 64'd0, EXPECT_ERROR);
    configure(16'h0200 + 16'd40, 64'd0, EXPECT_ERROR);
    configure(16'h0280, 64'd0, EXPECT_ERROR);
    configure(16'h0088, 64'd1, EXPECT_ERROR);
    configure(16'h0400, 64'd1, EXPECT_ERROR);
    configure(16'hFFF8, 64'd1, EXPECT_ERROR);
    configure(16'h0300, 64'd0);
    wait_idle(0);
    wait_cycles(200);

    // Configuration addresses are memory elsewhere
    progress("configuration addresses as memory");
    read(0, 32'hFFFF_0080);
    read(0, 32'hFFFF_0200);
    write(4, 32'hFFFF_0100 | 32'(4 << 3), 64'h0404_0404_FFFF_0100);
    read(4, 32'hFFFF_0100 | 32'(4 << 3));
    wait_idle(0);
    wait_idle(4);

    // Go back to the default table
    progress("default table restored");
    write_shadow(default_table());
    commit_table(default_table());
    wait (workers == 0);
    wait_all_idle();
    case_owed_work_close_slots();
    case_hit_after_wait();

    // One requester out of budget holds back only itself (OP-4)
    progress("OP-4: requester 0 spends its budget, requester 5 misses on the same bank");
    dram_profile(100, 8, 0, 4, 0, 0, 0);
    configure(16'h0280, 64'd1024);
    configure(16'h0200, 64'd1);
    wait_idle(0);

    // Let the running period end so that the budget of 1 is loaded
    wait_cycles(300);
    for (int i = 0; i < 3; i++)
      read(0, make_addr(19'h00900 + 19'(i), 1 + i, 1, 0));
    wait_cycles(80);
    tag = -1;
    read(5, make_addr(19'h00905, 4, 1, 5));
    wait_idle(5);
    for (int t = 0; t < TAGS; t++)
      if (inflight[5][t].addr == make_addr(19'h00905, 4, 1, 5))
        tag = t;
    accepted_at = inflight[5][tag].model_pop;
    progress($sformatf("requester 5 miss answered %0d cycles after its slot, bound %0d",
                       inflight[5][tag].responded - accepted_at, miss_bound()));
    if (inflight[5][tag].responded - accepted_at > miss_bound())
      fail($sformatf("requester 5 miss took %0d cycles, above its bound of %0d, while requester 0 was out of budget",
                     inflight[5][tag].responded - accepted_at, miss_bound()));
    if (live_count[0] == 0)
      fail("requester 0 got all its misses served with a budget of 1 per 1024 cycles");
    wait_idle(0, 4000);
    configure(16'h0200, 64'd8);
    configure(16'h0280, 64'd256);
    wait_all_idle();
    refused_commits();
    case_slot_table_swap();
  endtask

  // A commit is refused while the shadow leaves one requester without a slot
  // on one bank. Take each requester out of each bank of the default table in
  // turn, then put it back.
  task automatic refused_commits();
    slot_table_t table_bits;
    progress("commits refused for a requester missing from a bank");
    table_bits = default_table();
    for (int index = 0; index < REQUESTERS * BANKS; index++) begin
      int bank;
      int entry;
      bank = index % BANKS;
      entry = (index / BANKS + 8 - 2 * bank) % 8;
      for (int half = 0; half < 2; half++)
        configure(16'(8 * (entry + 8 * half)),
                  64'(table_entry(table_bits, entry + 8 * half) & ~(16'hF << (4 * bank))));
      configure(16'h0080, 64'd0, EXPECT_ERROR);
      for (int half = 0; half < 2; half++)
        configure(16'(8 * (entry + 8 * half)), 64'(table_entry(table_bits, entry + 8 * half)));
    end
    wait_idle(0);
  endtask

  // slot_table_swap: requester 1 has bank 0 only in entry 0 and requester 2
  // only in entry 15, and the new table swaps them. Every shadow packet leaves
  // one of them without a slot, yet each is accepted, and the commit makes the
  // whole table live at one wrap.
  function automatic bit table_legal(slot_table_t table_bits);
    bit [REQUESTERS-1:0] seen [BANKS];
    for (int b = 0; b < BANKS; b++)
      seen[b] = '0;
    for (int e = 0; e < 16; e++) begin
      bit [REQUESTERS-1:0] in_entry;
      in_entry = '0;
      for (int b = 0; b < BANKS; b++) begin
        logic [3:0] field;
        field = table_bits[16 * e + 4 * b +: 4];
        if (!field[3])
          continue;
        if (in_entry[field[2:0]])
          return 0;
        in_entry[field[2:0]] = 1;
        seen[b][field[2:0]] = 1;
      end
    end
    for (int b = 0; b < BANKS; b++)
      if (seen[b] != '1)
        return 0;
    return 1;
  endfunction

  function automatic slot_table_t swap_table(bit swapped);
    slot_table_t table_bits;
    int          bank0 [16];
    bank0 = '{1, 0, 3, 4, 5, 6, 7, 0, 3, 4, 5, 6, 7, 0, 3, 2};
    if (swapped) begin
      bank0[0] = 2;
      bank0[15] = 1;
    end
    table_bits = default_table();
    for (int e = 0; e < 16; e++)
      table_bits[16 * e +: 4] = {1'b1, 3'(bank0[e])};

    // Keep requesters 1 and 2 off the other banks of entries 0 and 15
    table_bits[16 * 0 + 4 +: 4] = {1'b1, 3'd0};
    table_bits[16 * 15 + 4 +: 4] = {1'b1, 3'd7};
    return table_bits;
  endfunction

  // Read one line of requesters 1 and 2 on bank 0, both ready to pop at a
  // wrap, and check which of entries 0 and 15 each one got
  task automatic check_swap_slots(string step, bit [31:0] line_one, bit [31:0] line_two, bit swapped);
    longint wrap;
    int     tag_one;
    int     tag_two;
    wrap = next_entry(0, cycle + 12);
    read(1, line_one, wrap - 3);
    tag_one = last_tag(1);
    read(2, line_two, wrap - 3);
    tag_two = last_tag(2);
    wait_idle(1);
    wait_idle(2);
    if (response_cycle(1, tag_one) != wrap + (swapped ? 15 : 0) + RESPONSE_CYCLE ||
        response_cycle(2, tag_two) != wrap + (swapped ? 0 : 15) + RESPONSE_CYCLE)
      fail($sformatf("slot_table_swap, %s: reads ready at the wrap in cycle %0d were answered in cycles %0d (requester 1) and %0d (requester 2), not %0d and %0d",
                     step, wrap, response_cycle(1, tag_one), response_cycle(2, tag_two),
                     wrap + (swapped ? 15 : 0) + RESPONSE_CYCLE, wrap + (swapped ? 0 : 15) + RESPONSE_CYCLE));
  endtask

  task automatic case_slot_table_swap();
    slot_table_t first_table;
    slot_table_t swapped_table;
    slot_table_t broken;
    bit [31:0]   line_one;
    bit [31:0]   line_two;
    longint      commit_slot;
    longint      switch_cycle;
    int          commit_tag;
    int          tag_one;
    int          tag_two;
    progress("case slot_table_swap");
    first_table = swap_table(0);
    swapped_table = swap_table(1);
    broken = swapped_table;
    broken[16 * 15 +: 4] = 4'h0;
    if (!table_legal(first_table) || !table_legal(swapped_table) || table_legal(broken))
      fail("slot_table_swap: the tables of the case are not as meant");
    line_one = make_addr(19'h00950, 3, 0, 1);
    line_two = make_addr(19'h00952, 3, 0, 2);
    read(1, line_one);
    read(2, line_two);
    wait_all_idle();

    // Load the table with one bank 0 slot each for requesters 1 and 2
    write_shadow(first_table);
    commit_table(first_table);
    wait_cycles(80);
    check_swap_slots("first table", line_one, line_two, 0);

    // Write the swapped entries one packet at a time, each accepted
    progress("slot_table_swap: shadow packets that each leave a requester without a slot");
    configure(16'h0000, 64'(table_entry(swapped_table, 0)));
    wait_idle(0);
    check_swap_slots("entry 0 in the shadow only", line_one, line_two, 0);
    configure(16'h0078, 64'(table_entry(swapped_table, 15)));
    for (int e = 1; e < 15; e++)
      configure(16'(8 * e), 64'(table_entry(swapped_table, e)));
    wait_idle(0);
    check_swap_slots("whole table in the shadow only", line_one, line_two, 0);

    // Commit in a known slot of requester 0 on bank 2
    wait_cycles(MODEL_LAG + 2);
    commit_slot = next_slot(0, 2, cycle + 12);
    push(0, 1, 32'hFFFF_0080, 64'd0, 8'hFF, commit_slot - 4, EXPECT_OK, 1);
    commit_tag = last_tag(0);
    switch_cycle = next_entry(0, commit_slot + COMMIT_EFFECT);
    table_start.push_back(switch_cycle);
    table_value.push_back(swapped_table);
    timing_relaxed_until = switch_cycle + 64;

    // Requester 2's last old slot is the cycle before the wrap, and requester
    // 1's first new one is entry 15 of the first new round
    read(2, line_two, switch_cycle - 4);
    tag_two = last_tag(2);
    read(1, line_one, switch_cycle - 3);
    tag_one = last_tag(1);
    wait_all_idle();
    progress($sformatf("slot_table_swap: commit in cycle %0d, new table expected from cycle %0d", commit_slot, switch_cycle));
    if (response_cycle(0, commit_tag) != commit_slot + RESPONSE_CYCLE)
      fail($sformatf("slot_table_swap: the commit timed for cycle %0d was answered in cycle %0d", commit_slot,
                     response_cycle(0, commit_tag)));
    if (response_cycle(2, tag_two) != switch_cycle - 1 + RESPONSE_CYCLE ||
        response_cycle(1, tag_one) != switch_cycle + 15 + RESPONSE_CYCLE)
      fail($sformatf("slot_table_swap: around the switch in cycle %0d, requester 2 was answered in cycle %0d and requester 1 in cycle %0d, not %0d and %0d",
                     switch_cycle, response_cycle(2, tag_two), response_cycle(1, tag_one),
                     switch_cycle - 1 + RESPONSE_CYCLE, switch_cycle + 15 + RESPONSE_CYCLE));
    check_swap_slots("swapped table", line_one, line_two, 1);

    // Commit a shadow that leaves requester 1 out of bank 0, which is refused
    progress("slot_table_swap: commit of an illegal shadow");
    configure(16'h0078, 64'(table_entry(broken, 15)));
    configure(16'h0080, 64'd0, EXPECT_ERROR);
    wait_idle(0);
    wait_cycles(40);
    check_swap_slots("after the refused commit", line_one, line_two, 1);

    // Go back to the default table
    write_shadow(default_table());
    commit_table(default_table());
    wait_all_idle();
  endtask

  function automatic bit [31:0] parity_line(int requester);
    return make_addr(19'h00A30 + 19'(requester), 16 + requester, 0, 0);
  endfunction

  // Zeros with the word number in the top byte, and the inverse on the second line
  function automatic bit [63:0] ecc_pattern(int line, int word);
    bit [63:0] value;
    value = {8'(word), 56'd0};
    return line == 0 ? value : ~value;
  endfunction

  function automatic bit [31:0] ecc_line(int line, int bank);
    return make_addr(19'h00A10 + 19'(line), 12 + line, bank, 0);
  endfunction

  // Single errors in every word of two dirty lines in each bank, read through
  // the pending-write entries and the array, then written back through both
  // victim buffers
  task automatic ecc_dirty_lines();
    longint t;
    int     wrong_word;
    progress("single-bit errors in every word of two dirty lines per bank");
    configure(16'h0300, 64'hF1);
    wait_idle(0);
    for (int w = 0; w < 8; w++)
      for (int bank = 0; bank < BANKS; bank++)
        for (int i = 0; i < 2; i++)
          write(i, word_of(ecc_line(i, bank), w), ecc_pattern(i, w));
    wait_all_idle();

    for (int bank = 0; bank < BANKS; bank++) begin
      // Read words of a quarter from the pending-write entry before its write-back
      t = next_slot(0, bank, cycle + 12);
      timed_write(0, word_of(ecc_line(0, bank), 7), ecc_pattern(0, 7), 8'hFF, t);
      timed_read(2, word_of(ecc_line(0, bank), 6), t + 2);
      timed_read(4, word_of(ecc_line(0, bank), 7), t + 4);
      check_timed_pops("single errors through the pending-write entry");
    end

    // Read every word from the array
    for (int bank = 0; bank < BANKS; bank++)
      for (int w = 0; w < 8; w++)
        for (int i = 0; i < 2; i++)
          read(2 + i, word_of(ecc_line(i, bank), w));
    wait_all_idle();
    configure(16'h0300, 64'h0);
    wait_idle(0);

    // Evict both lines of a bank in adjacent slots, so that each victim buffer takes one
    for (int bank = 0; bank < BANKS; bank++) begin
      t = next_slot(0, bank, cycle + 12);
      for (int i = 0; i < 2; i++)
        timed_read(i, make_addr(19'h00A20 + 19'(i), 12 + i, bank, 0), t + i);
      check_timed_pops("single errors through the victim buffers");
      for (int i = 0; i < 2; i++) begin
        expect_writeback("ecc_dirty_lines", ecc_line(i, bank), 1, ecc_pattern(i, 0));
        wrong_word = -1;
        for (int w = 0; w < 8; w++)
          if (dram_read_word(word_index(word_of(ecc_line(i, bank), w))) !== ecc_pattern(i, w))
            wrong_word = w;
        if (wrong_word >= 0)
          fail($sformatf("the writeback of %08h carried %016h in word %0d, not the corrected %016h",
                         ecc_line(i, bank), dram_read_word(word_index(word_of(ecc_line(i, bank), wrong_word))),
                         wrong_word, ecc_pattern(i, wrong_word)));
      end
    end
    for (int bank = 0; bank < BANKS; bank++)
      for (int w = 0; w < 8; w++)
        read(5, word_of(ecc_line(w % 2, bank), w));
    wait_all_idle();
  endtask

  // Check byte of a data word, from the masks of the interface specification
  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hDF04_2258_44B1_2CB7, 64'hEF08_44A8_8952_555B, 64'hF710_8931_1264_9A6D, 64'h7B21_11C2_2388_E38E,
    64'hBD42_1E04_3C0F_03F0, 64'h3E83_E007_C00F_FC00, 64'hC0FC_0007_FFF0_0000, 64'h00FF_FFF8_0000_0000
  };

  function automatic logic [7:0] check_byte(logic [63:0] data);
    logic [7:0] check;
    for (int j = 0; j < 8; j++)
      check[j] = ^(data & CHECK_MASK[j]);
    return check;
  endfunction

  // Ask the macro models to invert bits of the one row that holds the given
  // contents
  task automatic plant_upset(bit in_check, bit [7:0] row, logic [127:0] contents, logic [127:0] flip, string what);
    int unsigned count_before;
    count_before = upset_count;
    upset_in_check = in_check;
    upset_row = row;
    upset_match = contents;
    upset_flip = flip;
    upset_armed = 1;
    wait_cycles(1);
    upset_armed = 0;
    if (upset_count != count_before + 1)
      fail($sformatf("victim_single_errors: %0d array rows matched %s, not one", upset_count - count_before, what));
  endtask

  // victim_single_errors: a dirty line in way r of sets 0 to 2 of every bank
  // takes one upset in each word, which the macro models plant. The place
  // in the 72-bit code word moves with the line and the word, so that over
  // the 72 lines every word has an error at every data and check bit. A miss
  // of the owner then evicts each line, which must leave corrected.
  function automatic bit [31:0] upset_line(int index, bit evicting);
    return make_addr((evicting ? 19'h00B50 : 19'h00B40) + 19'(index % 8), index / 32, index / 8 % BANKS, 0);
  endfunction

  function automatic int upset_position(int index, int word);
    return (index + 9 * word) % 72;
  endfunction

  task automatic case_victim_single_errors();
    bit [31:0]    line;
    bit [7:0]     row;
    logic [63:0]  word [8];
    logic [63:0]  check_row;
    logic [63:0]  check_flip;
    logic [127:0] flip;
    int           position;
    int           unfinished;
    int           wrong_index;
    int           wrong_word;
    progress("case victim_single_errors");

    // Install one dirty line per owner, set and bank
    for (int index = 0; index < 72; index++)
      write(index % 8, upset_line(index, 0), {16'h0B4B, 16'(index), 32'h5EC0_DED0});
    wait_all_idle();
    wait_cycles(64);

    // Plant the errors, one data row at a time, then the check row
    for (int index = 0; index < 72; index++) begin
      line = upset_line(index, 0);
      row = {5'(index / 32), 3'(index % 8)};
      check_flip = '0;
      for (int w = 0; w < 8; w++) begin
        word[w] = scoreboard_word(word_index(word_of(line, w)));
        check_row[8 * w +: 8] = check_byte(word[w]);
        position = upset_position(index, w);
        if (position >= 64)
          check_flip[8 * w + position - 64] = 1'b1;
      end
      for (int quarter = 0; quarter < 4; quarter++) begin
        flip = '0;
        for (int half = 0; half < 2; half++) begin
          position = upset_position(index, 2 * quarter + half);
          if (position < 64)
            flip[64 * half + position] = 1'b1;
        end
        if (flip != '0)
          plant_upset(0, row, {word[2 * quarter + 1], word[2 * quarter]}, flip,
                      $sformatf("quarter %0d of line %08h", quarter, line));
      end
      if (check_flip != '0)
        plant_upset(1, row, {64'd0, check_row}, {64'd0, check_flip}, $sformatf("the check row of line %08h", line));
    end
    progress($sformatf("victim_single_errors: 576 single-bit errors planted through %0d row upsets", upset_count));

    // Evict every line by a miss of its owner
    for (int index = 0; index < 72; index++)
      read(index % 8, upset_line(index, 1));
    wait_all_idle();

    // Wait for the writebacks and compare every word with the line as written
    unfinished = 72;
    for (int i = 0; i < 2000 && (unfinished > 0 || dram_writes_open != 0); i++) begin
      wait_cycles(1);
      unfinished = 0;
      for (int index = 0; index < 72; index++)
        if (writes_of(upset_line(index, 0)) == 0)
          unfinished++;
    end
    wrong_index = -1;
    wrong_word = -1;
    for (int index = 0; index < 72; index++) begin
      if (writes_of(upset_line(index, 0)) != 1)
        wrong_index = index;
      for (int w = 0; w < 8; w++)
        if (dram_read_word(word_index(word_of(upset_line(index, 0), w)))
            !== scoreboard_word(word_index(word_of(upset_line(index, 0), w)))) begin
          wrong_index = index;
          wrong_word = w;
        end
    end
    if (wrong_index >= 0 && wrong_word < 0)
      fail($sformatf("victim_single_errors: line %08h was written back %0d times, not once",
                     upset_line(wrong_index, 0), writes_of(upset_line(wrong_index, 0))));
    if (wrong_index >= 0)
      fail($sformatf("victim_single_errors: the writeback of %08h carried %016h in word %0d (error at code bit %0d), not %016h",
                     upset_line(wrong_index, 0),
                     dram_read_word(word_index(word_of(upset_line(wrong_index, 0), wrong_word))), wrong_word,
                     upset_position(wrong_index, wrong_word),
                     scoreboard_word(word_index(word_of(upset_line(wrong_index, 0), wrong_word)))));
  endtask

  // Replacement right after reset: requester 7 leaves a line in way 7 of
  // every set of every bank. Every requester, given all ways, then misses
  // twice in each set and reads its first line again. Its pointer starts at
  // way 0 and moves on after each victim, so both its lines stay and the line
  // in way 7 is never taken. Each set has one requester at a time.
  task automatic replacement_after_reset();
    int evicted_set;
    int evicted_requester;
    progress("replacement pointers after reset, every set of every bank");
    set_budgets(255);
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < BANKS; bank++)
        read(7, make_addr(19'h01F00, set, bank, 7));
    wait_all_idle();
    for (int r = 0; r < REQUESTERS; r++) begin
      mask_union[r] = 8'hFF;
      configure(16'h0100 + 16'(8 * r), 64'hFF);
    end
    wait_all_idle();
    for (int step = 0; step < 32; step++) begin
      for (int r = 0; r < REQUESTERS; r++)
        for (int access = 0; access < 3 * BANKS; access++)
          read(r, make_addr((access / BANKS == 1 ? 19'h02100 : 19'h02000) + 19'(r), (4 * r + step) % 32,
                            access % BANKS, access / BANKS == 2 ? 7 - r : r));
      wait_all_idle();
    end
    set_way_masks(0);
    set_budgets(8);
    for (int set = 0; set < 32; set++)
      for (int bank = 0; bank < BANKS; bank++)
        read(7, make_addr(19'h01F00, set, bank, 7));
    wait_all_idle();
    evicted_set = -1;
    evicted_requester = -1;
    for (int index = 0; index < 32 * BANKS * REQUESTERS; index++) begin
      int set;
      int bank;
      int r;
      set = index / (BANKS * REQUESTERS);
      bank = index / REQUESTERS % BANKS;
      r = index % REQUESTERS;
      if (r == 7 && reads_of(make_addr(19'h01F00, set, bank, 7)) != 1)
        evicted_set = 4 * set + bank;
      if (reads_of(make_addr(19'h02000 + 19'(r), set, bank, 0)) != 1)
        evicted_requester = 128 * r + 4 * set + bank;
    end

    // Report outside the loop, so that the message is built once
    if (evicted_set >= 0)
      fail($sformatf("the line in way 7 of set %0d in bank %0d was evicted by a first miss after reset",
                     evicted_set / 4, evicted_set % 4));
    if (evicted_requester >= 0)
      fail($sformatf("requester %0d's second miss in set %0d of bank %0d evicted its first line",
                     evicted_requester / 128, evicted_requester % 128 / 4, evicted_requester % 4));
  endtask

  task automatic test_ecc_inject();
    bit [31:0] line_a;
    bit [31:0] line_b;
    bit [31:0] line_c;
    int        reads_before;
    int        slverr_before;
    int        kept_way;
    int        parity_reads [REQUESTERS];
    line_a = make_addr(19'h00A00, 5, 1, 0);
    line_b = make_addr(19'h00A01, 6, 2, 0);

    replacement_after_reset();

    // Single error on a refill and on a write hit
    progress("single-bit errors corrected");
    configure(16'h0300, 64'h21);
    wait_idle(0);
    write(1, line_a | 32'(1 << 3), 64'h1111_2222_3333_4444);
    wait_idle(1);
    write(1, line_a | 32'(4 << 3), 64'h4444_5555_6666_7777, 8'hF0);
    wait_idle(1);
    wait_cycles(40);
    configure(16'h0300, 64'h0);
    wait_idle(0);
    for (int w = 0; w < 8; w++)
      read(1, line_a | 32'(w << 3));
    wait_idle(1);

    // Double error, then a partial write into that word
    progress("double-bit errors refused");
    configure(16'h0300, 64'h42);
    wait_idle(0);
    write(2, line_b | 32'(2 << 3), 64'h2222_0000_0A01_0002);
    wait_idle(2);
    wait_cycles(40);
    configure(16'h0300, 64'h0);
    wait_idle(0);
    read(2, line_b | 32'(2 << 3), 0, EXPECT_ERROR);
    write(2, line_b | 32'(2 << 3), 64'hDEAD_BEEF_DEAD_BEEF, 8'h0F, 0, EXPECT_ERROR);
    read(2, line_b | 32'(2 << 3), 0, EXPECT_ERROR);
    read(2, line_b | 32'(5 << 3), 0, EXPECT_ERROR);
    wait_idle(2);
    for (int w = 0; w < 8; w++)
      unknown_word[word_index(line_b | 32'(w << 3))] = 1;

    // SLVERR on a refill (LM-5), in every bank
    for (int bank = 0; bank < BANKS; bank++) begin
      progress($sformatf("SLVERR on a refill in bank %0d", bank));
      line_c = make_addr(19'h00A02, 7, bank, 0);
      dram_slverr_line = line_c;
      dram_slverr_on = 1;
      slverr_before = dram_slverr_sent;
      read(3, line_c | 32'(3 << 3), 0, EXPECT_ERROR);
      wait_idle(3);
      dram_slverr_on = 0;
      if (dram_slverr_sent == slverr_before)
        fail("the DRAM model sent no SLVERR");
      reads_before = reads_of(line_c);
      read(3, line_c | 32'(3 << 3));
      read(3, line_c | 32'(6 << 3));
      wait_idle(3);
      if (reads_of(line_c) == reads_before)
        fail($sformatf("a refill answered with SLVERR was installed in bank %0d", bank));
    end

    case_refill_error_dirty_victim();

    ecc_dirty_lines();

    case_victim_single_errors();

    // Drop and fetch again a clean line with a bad tag parity bit, in each
    // way of bank 0
    progress("tag parity error on a clean line in every way");
    configure(16'h0300, 64'h14);
    wait_idle(0);
    for (int r = 0; r < REQUESTERS; r++)
      read(r, parity_line(r) | 32'(4 << 3));
    wait_all_idle();
    wait_cycles(20);
    configure(16'h0300, 64'h0);
    wait_idle(0);
    for (int r = 0; r < REQUESTERS; r++) begin
      forget_line(line_of(parity_line(r)));
      parity_reads[r] = reads_of(parity_line(r));
      read(r, parity_line(r) | 32'(4 << 3));
    end
    wait_all_idle();
    kept_way = -1;
    for (int r = 0; r < REQUESTERS; r++)
      if (reads_of(parity_line(r)) != parity_reads[r] + 1)
        kept_way = r;
    if (kept_way >= 0)
      fail($sformatf("the clean line of requester %0d with a tag parity error was fetched %0d times, not once",
                     kept_way, reads_of(parity_line(kept_way)) - parity_reads[kept_way]));

    // Check that the line fetched again has a good tag and hits
    for (int r = 0; r < REQUESTERS; r++) begin
      parity_reads[r] = reads_of(parity_line(r));
      read(r, parity_line(r) | 32'(1 << 3));
    end
    wait_all_idle();
    for (int r = 0; r < REQUESTERS; r++)
      if (reads_of(parity_line(r)) != parity_reads[r])
        fail($sformatf("the line of requester %0d fetched again after a tag parity error missed once more", r));

    case_tag_parity_dirty_way();
    case_victim_double_error();
    case_refill_tag_inject();
    case_refused_write_clean_victim();
  endtask

  // tag_parity_error, dirty way: the line's address is lost, so the way is
  // kept and never hits, and every lookup in the set that hits no other way
  // fails without changing anything. Every way takes a bad tag, each in a set
  // of its own beside a good dirty line in the next way.
  function automatic bit [31:0] dirty_parity_line(int way, int line);
    return make_addr(19'h00A60 + 19'(4 * way + line), 26 + way / 4, way % 4, 0);
  endfunction

  task automatic case_tag_parity_dirty_way();
    bit [31:0] good [REQUESTERS];
    bit [31:0] lost [REQUESTERS];
    bit [31:0] fresh [REQUESTERS];
    int        keeper;
    progress("case tag_parity_error, dirty way, in every way");
    for (int way = 0; way < REQUESTERS; way++) begin
      good[way] = dirty_parity_line(way, 0);
      lost[way] = dirty_parity_line(way, 1);
      fresh[way] = dirty_parity_line(way, 2);
    end

    // Hold a dirty line with a good tag in the way after each lost one
    for (int way = 0; way < REQUESTERS; way++)
      write((way + 1) % REQUESTERS, word_of(good[way], 1), {32'h6666_0000, 8'(way), 24'h0A_6001});
    wait_all_idle();

    // Refill every way with a bad tag parity bit and make it dirty, in all banks
    configure(16'h0300, 64'hF4);
    wait_idle(0);
    for (int way = 0; way < REQUESTERS; way++)
      write(way, lost[way], {32'h5555_0000, 8'(way), 24'h0A_6100});
    wait_all_idle();
    wait_cycles(40);
    configure(16'h0300, 64'h0);
    wait_idle(0);

    // Look up lines that hit no other way, which fail
    for (int way = 0; way < REQUESTERS; way++) begin
      read(way, lost[way], 0, EXPECT_ERROR);
      write(way, word_of(lost[way], 1), {32'h5555_0000, 8'(way), 24'h0A_6101}, 8'hFF, 0, EXPECT_ERROR);
      read((way + 6) % REQUESTERS, fresh[way], 0, EXPECT_ERROR);
      read((way + 2) % REQUESTERS, word_of(lost[way], 3), 0, EXPECT_ERROR);
    end
    wait_all_idle();

    // Hit the good way, which goes on normally
    for (int way = 0; way < REQUESTERS; way++) begin
      keeper = (way + 1) % REQUESTERS;
      read(keeper, word_of(good[way], 1));
      read((way + 5) % REQUESTERS, good[way]);
      write(keeper, word_of(good[way], 2), {32'h6666_0000, 8'(way), 24'h0A_6002});
      read(keeper, word_of(good[way], 2));
    end
    wait_all_idle();

    // Check that nothing was fetched or written back for the sets
    for (int way = 0; way < REQUESTERS; way++)
      read((way + 6) % REQUESTERS, fresh[way], 0, EXPECT_ERROR);
    wait_all_idle();
    wait_cycles(300);
    for (int way = 0; way < REQUESTERS; way++) begin
      expect_reads("tag_parity_error", good[way], 1);
      expect_reads("tag_parity_error", lost[way], 1);
      expect_reads("tag_parity_error", fresh[way], 0);
      if (writes_of(lost[way]) != 0)
        fail($sformatf("tag_parity_error: the dirty line with a bad tag parity bit in way %0d was written back %0d times",
                       way, writes_of(lost[way])));
      if (writes_of(good[way]) != 0)
        fail($sformatf("tag_parity_error: the good dirty line in way %0d was written back though nothing evicted it",
                       (way + 1) % REQUESTERS));
    end
  endtask

  // victim_double_error: a dirty line takes a double error in word 2, which
  // is never read, and a miss then picks it as its victim. The eviction is
  // cancelled, the line stays and the miss fails.
  task automatic case_victim_double_error();
    bit [31:0] kept;
    bit [31:0] missing;
    progress("case victim_double_error");
    kept = make_addr(19'h00A40, 24, 3, 0);
    missing = make_addr(19'h00A41, 24, 3, 0);

    // Make the line dirty, then plant a double error in word 2 alone
    write(4, kept, 64'h4444_0000_0A40_0000);
    wait_idle(4);
    configure(16'h0300, 64'h82);
    wait_idle(0);
    write(4, word_of(kept, 2), 64'h4444_0000_0A40_0002);
    wait_idle(4);
    wait_cycles(40);
    configure(16'h0300, 64'h0);
    wait_idle(0);

    // Evict it without reading word 2
    read(4, missing, 0, EXPECT_ERROR);
    wait_idle(4);
    wait_cycles(300);
    if (writes_of(kept) != 0)
      fail("victim_double_error: the line with a double error was written back");

    // Check that the line is still held, dirty, with its error
    read(4, kept);
    read(5, word_of(kept, 1));
    read(4, word_of(kept, 2), 0, EXPECT_ERROR);
    read(6, word_of(kept, 3));
    read(4, missing, 0, EXPECT_ERROR);
    wait_all_idle();
    wait_cycles(300);
    expect_reads("victim_double_error", kept, 1);
    if (writes_of(kept) != 0)
      fail("victim_double_error: the line with a double error was written back");
  endtask

  // refill_tag_inject: a refill's tag takes the tag parity mode in force at
  // its refill slot. The R beats are held while ECC_INJECT changes between
  // the miss's lookup and its refill, in both directions. The set of the bad
  // tag stays spoiled until a core reset.
  task automatic case_refill_tag_inject();
    for (int variant = 0; variant < 2; variant++) begin
      bit        set_late;
      bit [31:0] line;
      int        tag;
      set_late = variant == 0;
      line = case_line(18, variant, 3 + variant);
      progress($sformatf("case refill_tag_inject, tag parity %s between lookup and refill",
                         set_late ? string'("set") : string'("cleared")));
      if (!set_late) begin
        configure(16'h0300, 64'h14);
        wait_idle(0);
      end

      // Change the mode while the write miss waits for its R beats
      dram_r_hold = 1;
      write(3, line, 64'h0000_0000_0018_0000 | 64'(variant));
      wait_for_reads("refill_tag_inject", line, 1);
      configure(16'h0300, set_late ? 64'h14 : 64'h0);
      wait_idle(0);
      dram_r_hold = 0;
      wait_idle(3);
      if (set_late) begin
        configure(16'h0300, 64'h0);
        wait_idle(0);
      end

      read(5, line, 0, EXPECT_EITHER);
      tag = last_tag(5);
      wait_idle(5);
      if (set_late && !inflight[5][tag].response_error)
        fail($sformatf("refill_tag_inject: the read of %08h returned data, but its refill came after the tag parity bit was set and must store a bad tag",
                       line));
      if (!set_late && inflight[5][tag].response_error)
        fail($sformatf("refill_tag_inject: the read of %08h got rsp_error, but its refill came after the tag parity bit was cleared and must store a good tag",
                       line));
    end
  endtask

  // refused_write_clean_victim: a write refused for a double error, one to
  // three cycles ahead of a miss that takes its line as the victim, leaves
  // the line clean, so the miss drops it without a victim read. Every bank
  // runs the three distances in sets 28 to 30, because earlier cases of the
  // run leave sets 3, 24, 26 and 27 spoiled in some banks.
  function automatic bit [31:0] refused_line(int bank, int distance, int line);
    return make_addr(19'h01000 + 19'(16 * 17 + 4 * distance + line), 27 + distance, bank, 0);
  endfunction

  task automatic case_refused_write_clean_victim();
    progress("case refused_write_clean_victim");

    // Fill each line A clean with a double error in every word. Whether the
    // refill's own answer reports the planted error is left open.
    configure(16'h0300, 64'hF2);
    wait_idle(0);
    for (int bank = 0; bank < BANKS; bank++)
      for (int distance = 1; distance <= 3; distance++)
        read(distance, refused_line(bank, distance, 0), 0, EXPECT_EITHER);
    wait_all_idle();
    configure(16'h0300, 64'h0);
    wait_idle(0);

    for (int bank = 0; bank < BANKS; bank++)
      for (int distance = 1; distance <= 3; distance++) begin
        bit [31:0] a;
        int        tags [4];
        longint    t;
        string     ahead;
        a = refused_line(bank, distance, 0);
        ahead = distance == 1 ? "1 cycle" : $sformatf("%0d cycles", distance);
        progress($sformatf("refused_write_clean_victim: write refused %s ahead of the miss on bank %0d", ahead, bank));

        // Write A from requester 0 and miss on B in the set from requester d
        t = next_slot(0, bank, cycle + 12);
        timed_write(0, word_of(a, 1), 64'h0000_0000_0017_0001, 8'hFF, t);
        send_queue[0][send_queue[0].size() - 1].expect_error = EXPECT_ERROR;
        timed_read(distance, refused_line(bank, distance, 1), t + distance);
        send_queue[distance][send_queue[distance].size() - 1].expect_error = EXPECT_EITHER;
        tags[0] = last_tag(distance);
        check_timed_pops("refused_write_clean_victim");

        // Miss on C in the set, then read A from requester 4
        read(distance, refused_line(bank, distance, 2), 0, EXPECT_EITHER);
        tags[1] = last_tag(distance);
        wait_idle(distance);

        // Check the refused word too, which must be as it was
        unknown_word[word_index(word_of(a, 1))] = 0;
        read(4, a, 0, EXPECT_EITHER);
        tags[2] = last_tag(4);
        read(4, word_of(a, 1), 0, EXPECT_EITHER);
        tags[3] = last_tag(4);
        wait_idle(4);

        for (int i = 0; i < 2; i++)
          if (inflight[distance][tags[i]].response_error)
            fail($sformatf("refused_write_clean_victim: requester %0d's miss on %08h in bank %0d got rsp_error, with a write to its clean victim %08h refused %s ahead",
                           distance, refused_line(bank, distance, 1 + i), bank, a, ahead));
        if (inflight[4][tags[2]].response_error || inflight[4][tags[3]].response_error)
          fail($sformatf("refused_write_clean_victim: requester 4's read of %08h in bank %0d got rsp_error, so the clean victim stayed cached",
                         a, bank));
        expect_reads("refused_write_clean_victim", a, 2);
        if (writes_of(a) != 0)
          fail($sformatf("refused_write_clean_victim: the clean line %08h in bank %0d was written back", a, bank));
      end
  endtask

  // Drop everything in flight on the requester side at a core reset
  function automatic void drop_inflight();
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int t = 0; t < TAGS; t++) begin
        inflight_live[r][t] = 0;
        tag_busy[r][t] = 0;
      end
      foreach (send_queue[r][i])
        tag_busy[r][send_queue[r][i].tag] = 1;
      live_count[r] = 0;
    end
    model_reset();
    forget_all_lines();
  endfunction

  task automatic test_core_reset();
    dram_profile(60, 20, 40, 10, 30, 20, 1);
    set_budgets(32);
    for (int r = 0; r < REQUESTERS - 1; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 200, 19'h00B00, 6, 2, 50, 3);
          workers--;
        end
      join_none
    end

    // Wait for misses and writebacks in flight
    wait_cycles(300);
    for (int i = 0; i < 2000 && !(dram_reads_open > 0 && dram_writes_open > 0); i++)
      wait_cycles(1);
    progress($sformatf("core reset with %0d reads and %0d writes open on AXI", dram_reads_open, dram_writes_open));
    #0.3;
    core_rst_n = 0;
    dram_epoch++;
    in_core_reset = 1;
    slot_running = 0;
    resync_at_ready = 1;
    first_cycle_access_seen = 0;
    dropped_grace_until = cycle + 4;
    drop_inflight();
    read(7, make_addr(19'h00B80, 3, 2, 7));
    wait_cycles(30);
    #0.4;
    core_rst_n = 1;
    while (in_core_reset)
      wait_cycles(1);
    progress($sformatf("req_ready high again in cycle %0d", ready_cycle));
    if (!first_cycle_access_seen)
      fail("no access was offered in the first cycle after the core reset");
    probe_slot_phase();

    // Traffic again
    wait (workers == 0);
    wait_all_idle();
    progress("traffic after the core reset");
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 100, 19'h00B00, 6, 2, 50, 3);
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle();
  endtask

  task automatic test_mem_reset();
    longint release_cycle;
    int     tag;
    case_mem_reset_fill_waiting();
    dram_profile(60, 30, 40, 10, 30, 20, 1);
    set_budgets(32);
    for (int r = 0; r < REQUESTERS - 1; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 150, 19'h00C00, 6, 2, 50, 3);
          workers--;
        end
      join_none
    end

    // Wait for misses and writebacks in flight
    wait_cycles(300);
    for (int i = 0; i < 2000 && !(dram_reads_open > 0 && dram_writes_open > 0); i++)
      wait_cycles(1);
    progress($sformatf("mem reset with %0d reads and %0d writes open on AXI", dram_reads_open, dram_writes_open));
    errors_allowed_until = cycle + 8;
    forget_written_words();
    #0.3;
    mem_rst_n = 0;
    repeat (20) @(posedge mem_clk);
    @(tick);
    release_cycle = cycle + 1;
    read(7, make_addr(19'h00C80, 5, 1, 7), release_cycle);
    #0.2;
    mem_rst_n = 1;
    wait_idle(7);
    tag = -1;
    for (int t = 0; t < TAGS; t++)
      if (inflight[7][t].addr == make_addr(19'h00C80, 5, 1, 7))
        tag = t;
    if (inflight[7][tag].accepted != release_cycle)
      fail($sformatf("access offered in the first cycle after the mem reset, cycle %0d, was accepted in cycle %0d",
                     release_cycle, inflight[7][tag].accepted));
    wait (workers == 0);
    wait_all_idle();
    if (error_responses == 0)
      fail("no outstanding miss was answered with rsp_error after the mem reset");

    // Traffic again on fresh lines
    progress("traffic after the mem reset");
    for (int r = 0; r < REQUESTERS; r++) begin
      workers++;
      fork
        automatic int requester = r;
        begin
          random_traffic(requester, 100, 19'h00D00, 6, 2, 50, 3);
          workers--;
        end
      join_none
    end
    wait (workers == 0);
    wait_all_idle();
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("test=%s", test_name));
    for (int r = 0; r < REQUESTERS; r++) begin
      presenting[r] = 0;
      live_count[r] = 0;
      in_order_tag[r] = 0;
      in_order_entries[r] = 0;
      most_entries_open[r] = 0;
      ready_low_cycles[r] = 0;
      responses_of[r] = 0;
      mask_union[r] = 8'(1 << r);
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[r][t] = 0;
        inflight_live[r][t] = 0;
      end
    end
    table_start.push_back(0);
    table_value.push_back(default_table());
    model_reset();
    $display("[0] %s: seed %0d, core_clk period %0.3f ns", test_name, seed, core_period);

    reset_all();
    case (test_name)
      "workload":          test_workload();
      "random":            test_random();
      "miss_backpressure": test_miss_backpressure();
      "collisions":        test_collisions();
      "config_midtraffic": test_config_midtraffic();
      "ecc_inject":        test_ecc_inject();
      "core_reset":        test_core_reset();
      "mem_reset":         test_mem_reset();
      default:             fail($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

  // Stop a run that hangs
  initial begin
    longint limit;
    limit = 200000;
    void'($value$plusargs("max_cycles=%d", limit));
    wait (cycle > limit);
    fail($sformatf("watchdog: run still going after %0d cycles", limit));
  end

endmodule
