// Bank pipeline and request control

module bank_control #(
  parameter int FILL_LINES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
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
  input  logic         mem_abort,

  output logic [3:0]   tag_enable,
  output logic [3:0]   tag_write,
  output logic [4:0]   tag_addr,
  output logic [45:0]  tag_wdata [4],
  input  logic [45:0]  tag_rdata [4],

  output logic [3:0]   data_enable,
  output logic         data_write,
  output logic [7:0]   data_addr,
  output logic [127:0] data_wdata [4],
  input  logic [127:0] data_rdata [4],
  output logic         check_enable,
  output logic         check_write,
  output logic [63:0]  check_wdata,
  input  logic [63:0]  check_rdata
);

  // Slot actions
  localparam logic [2:0] ACTION_NONE       = 3'd0;
  localparam logic [2:0] ACTION_LOOKUP     = 3'd1;
  localparam logic [2:0] ACTION_WRITE_BACK = 3'd2;
  localparam logic [2:0] ACTION_REFILL     = 3'd3;
  localparam logic [2:0] ACTION_ANSWER     = 3'd4;
  localparam logic [2:0] ACTION_VICTIM     = 3'd5;

  // Request register states
  localparam logic [2:0] STATE_IDLE       = 3'd0;
  localparam logic [2:0] STATE_RETRY      = 3'd1;
  localparam logic [2:0] STATE_MISS       = 3'd2;
  localparam logic [2:0] STATE_FILL       = 3'd3;
  localparam logic [2:0] STATE_INSTALL    = 3'd4;
  localparam logic [2:0] STATE_WRITE_BACK = 3'd5;
  localparam logic [2:0] STATE_ERROR      = 3'd6;

  // Victim buffer states
  localparam logic [1:0] VICTIM_FREE     = 2'd0;
  localparam logic [1:0] VICTIM_RESERVED = 2'd1;
  localparam logic [1:0] VICTIM_HELD     = 2'd2;
  localparam logic [1:0] VICTIM_SENT     = 2'd3;

  // Tag sweep
  logic [4:0] sweep_count;
  logic       ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_count <= 5'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_count <= sweep_count + 5'd1;
      ready <= (sweep_count == 5'd31);
    end
  end

  assign bank_ready = ready;

  // Input registers
  logic         in_slot_valid;
  logic [2:0]   in_owner;
  logic         in_req_valid;
  logic         in_write;
  logic [28:0]  in_addr;
  logic [63:0]  in_wdata;
  logic [7:0]   in_wstrb;
  logic [3:0]   in_tag;
  logic [63:0]  way_mask;
  logic [2:0]   inject;
  logic         grant_valid;
  logic         grant_write;
  logic [2:0]   grant_owner;
  logic         beat_valid;
  logic [1:0]   beat_entry;
  logic [127:0] beat_data;
  logic         beat_last;
  logic         beat_error;
  logic         done_valid;
  logic [1:0]   done_entry;
  logic         abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_slot_valid <= 1'b0;
      grant_valid <= 1'b0;
      beat_valid <= 1'b0;
      done_valid <= 1'b0;
      abort <= 1'b0;
    end else begin
      in_slot_valid <= slot_valid;
      grant_valid <= mem_grant;
      beat_valid <= fill_valid;
      done_valid <= wb_done_valid;
      abort <= mem_abort;
    end
  end

  always_ff @(posedge clk) begin
    in_owner <= slot_owner;
    in_req_valid <= req_valid;
    in_write <= req_write;
    in_addr <= req_addr;
    in_wdata <= req_wdata;
    in_wstrb <= req_wstrb;
    in_tag <= req_tag;
    way_mask <= cfg_way_mask;
    inject <= cfg_inject;
    grant_write <= mem_grant_write;
    grant_owner <= mem_grant_owner;
    beat_entry <= fill_entry;
    beat_data <= fill_data;
    beat_last <= fill_last;
    beat_error <= fill_error;
    done_entry <= wb_done_entry;
  end

  // Request registers
  logic [2:0]  request_state [8];
  logic        request_write [8];
  logic [18:0] request_tag [8];
  logic [4:0]  request_set [8];
  logic [1:0]  request_bank [8];
  logic [2:0]  request_word [8];
  logic [63:0] request_wdata [8];
  logic [7:0]  request_wstrb [8];
  logic [3:0]  request_rtag [8];
  logic [2:0]  request_way [8];
  logic [1:0]  request_fill [8];
  logic [39:0] request_tag_word [8];
  logic        request_victim_dirty [8];
  logic [18:0] request_victim_tag [8];
  logic        request_evicted [8];
  logic [1:0]  request_vb [8];
  logic        request_clock [8];

  // Line state
  logic [7:0]  line_valid [32];
  logic [7:0]  line_dirty [32];

  // Fill entries and victim buffers
  logic        fill_busy [4];
  logic [2:0]  fill_owner [4];
  logic [1:0]  fill_count [4];
  logic        fill_failed [4];
  logic [1:0]  victim_state [4];
  logic [2:0]  victim_owner [4];
  logic [18:0] victim_tag [4];
  logic [4:0]  victim_set [4];
  logic [1:0]  victim_bank [4];

  // Pipeline registers
  logic [2:0]   s2_action;
  logic [2:0]   s2_owner;
  logic         s2_new;
  logic         s2_write;
  logic [18:0]  s2_tag;
  logic [4:0]   s2_set;
  logic [1:0]   s2_bank;
  logic [2:0]   s2_word;
  logic [63:0]  s2_wdata;
  logic [7:0]   s2_wstrb;
  logic [3:0]   s2_rtag;
  logic [2:0]   s2_way;
  logic [1:0]   s2_fill;
  logic [2:0]   s2_victim_way;
  logic         s2_victim_found;
  logic [7:0]   s2_pending_ways;
  logic [7:0]   s2_merging_ways;
  logic [7:0]   s2_write_ahead_ways;
  logic [1:0]   s2_vb;
  logic [18:0]  s2_evict_tag;
  logic         s2_evict_dirty;
  logic         s2_lookup;

  logic [2:0]   s3_action;
  logic         s3_lookup;
  logic         s3_write_hit;
  logic [2:0]   s3_owner;
  logic         s3_write;
  logic [4:0]   s3_set;
  logic [2:0]   s3_word;
  logic [63:0]  s3_wdata;
  logic [7:0]   s3_wstrb;
  logic [3:0]   s3_rtag;
  logic         s3_hit;
  logic [2:0]   s3_hit_way;
  logic         s3_tag_error;
  logic         s3_victim_load;
  logic         s3_unsure_ahead;
  logic         s3_unsure_taken;
  logic         s4_unsure_taken;
  logic         merge_refused;
  logic [1:0]   s3_vb;
  logic [1:0]   s3_fill;
  logic [63:0]  s3_refill_word;

  logic [2:0]   s4_action;
  logic [2:0]   s4_owner;
  logic         s4_write;
  logic [4:0]   s4_set;
  logic [2:0]   s4_way;
  logic [2:0]   s4_word;
  logic [63:0]  s4_wdata;
  logic [7:0]   s4_wstrb;
  logic [3:0]   s4_rtag;
  logic         s4_hit;
  logic         s4_tag_error;
  logic         s4_merge;
  logic         s4_victim_load;
  logic         s4_victim_error;
  logic [1:0]   s4_vb;
  logic [1:0]   s4_fill;
  logic [127:0] s4_row;
  logic [63:0]  s4_check;
  logic         s4_merge_accept;
  logic         s4_bypass_row;
  logic         s4_bypass_check;
  logic [127:0] last_merge_row;
  logic [63:0]  last_merge_check;
  logic         last_merge_clock;

  // Choose the slot's work and access the tag word, cycle 2

  logic [2:0]  s1_action;
  logic [2:0]  s1_owner;
  logic        s1_busy;
  logic [2:0]  s1_state;
  logic        s1_write;
  logic [18:0] s1_tag;
  logic [4:0]  s1_set;
  logic [1:0]  s1_bank;
  logic [2:0]  s1_word;
  logic [63:0] s1_wdata;
  logic [7:0]  s1_wstrb;
  logic [3:0]  s1_rtag;
  logic [2:0]  s1_way;
  logic [39:0] s1_tag_word;
  logic [19:0] s1_own_half;
  logic [19:0] s1_new_half;
  logic [39:0] s1_refill_word;
  logic        s1_refill;
  logic [7:0]  s1_reserved_ways;
  logic [7:0]  s1_entry_ways;
  logic [7:0]  s1_merging_ways;
  logic [7:0]  s1_write_ahead_ways;
  logic [7:0]  s1_allowed;
  logic        s1_victim_found;
  logic [2:0]  s1_victim_way;

  assign s1_owner = in_owner;
  assign s1_state = request_state[s1_owner];

  // Hold off a requester whose earlier slot is still in the pipeline
  assign s1_busy = ((s2_action != ACTION_NONE) && (s2_owner == s1_owner))
                 | ((s3_action != ACTION_NONE) && (s3_owner == s1_owner))
                 | ((s4_action != ACTION_NONE) && (s4_owner == s1_owner));

  always_comb begin
    s1_action = ACTION_NONE;
    if (ready && in_slot_valid && !s1_busy) begin
      if (in_req_valid) begin
        s1_action = ACTION_LOOKUP;
      end else begin
        case (s1_state)
          STATE_RETRY:      s1_action = ACTION_LOOKUP;
          STATE_WRITE_BACK: s1_action = ACTION_WRITE_BACK;
          STATE_INSTALL:    s1_action = (request_victim_dirty[s1_owner] && !request_evicted[s1_owner]) ? ACTION_VICTIM : ACTION_REFILL;
          STATE_ERROR:      s1_action = ACTION_ANSWER;
          default:          s1_action = ACTION_NONE;
        endcase
      end
    end
  end

  // Take a new request from the port, any other work from the request register
  always_comb begin
    if (in_req_valid) begin
      s1_write = in_write;
      s1_tag = in_addr[28:10];
      s1_set = in_addr[9:5];
      s1_bank = in_addr[4:3];
      s1_word = in_addr[2:0];
      s1_wdata = in_wdata;
      s1_wstrb = in_wstrb;
      s1_rtag = in_tag;
    end else begin
      s1_write = request_write[s1_owner];
      s1_tag = request_tag[s1_owner];
      s1_set = request_set[s1_owner];
      s1_bank = request_bank[s1_owner];
      s1_word = request_word[s1_owner];
      s1_wdata = request_wdata[s1_owner];
      s1_wstrb = request_wstrb[s1_owner];
      s1_rtag = request_rtag[s1_owner];
    end
  end

  assign s1_way = request_way[s1_owner];
  assign s1_refill = (s1_action == ACTION_REFILL);

  // Invert the refill's tag parity by the mode of its own slot
  // The tag word was built at the lookup with true parity, and the mode
  // may have changed since.
  assign s1_tag_word = request_tag_word[s1_owner];
  assign s1_own_half = s1_way[0] ? s1_tag_word[39:20] : s1_tag_word[19:0];
  assign s1_new_half = {s1_own_half[19] ^ inject[2], s1_own_half[18:0]};
  assign s1_refill_word = s1_way[0] ? {s1_new_half, s1_tag_word[19:0]} : {s1_tag_word[39:20], s1_new_half};

  always_comb begin
    tag_addr = ready ? s1_set : sweep_count;
    for (int k = 0; k < 4; k++) begin
      tag_enable[k] = !ready
                    | (s1_action == ACTION_LOOKUP)
                    | (s1_refill && (s1_way[2:1] == 2'(k)));
      tag_write[k] = !ready | (s1_refill && (s1_way[2:1] == 2'(k)));
      tag_wdata[k] = ready ? {3'b000, s1_refill_word[39:20], 3'b000, s1_refill_word[19:0]} : 46'd0;
    end
  end

  // Choose the victim candidate a cycle ahead, to keep it off the lookup path.
  // A lookup one slot ahead in the same set may take the candidate it found,
  // so that way is left out here whatever the lookup turns out to be. Pending
  // writes do not hold a way back, they only make the victim dirty.
  always_comb begin
    s1_reserved_ways = 8'd0;
    for (int i = 0; i < 8; i++) begin
      if ((3'(i) != s1_owner) && (request_state[i] inside {STATE_MISS, STATE_FILL, STATE_INSTALL, STATE_ERROR})
          && (request_set[i] == s1_set)) begin
        s1_reserved_ways[request_way[i]] = 1'b1;
      end
    end
    if (s2_lookup && s2_victim_found && (s2_set == s1_set)) begin
      s1_reserved_ways[s2_victim_way] = 1'b1;
    end
  end

  // Keep a write hit apart until its merge, which may still refuse it
  always_comb begin
    s1_write_ahead_ways = 8'd0;
    if (s3_write_hit && (s3_set == s1_set)) begin
      s1_write_ahead_ways[s3_hit_way] = 1'b1;
    end
  end

  assign s1_allowed = way_mask[8 * s1_owner +: 8] & ~s1_reserved_ways;

  bank_replacement u_replacement (
    .clk          (clk),
    .rst_n        (rst_n),
    .set          (s1_set),
    .owner        (s1_owner),
    .allowed      (s1_allowed),
    .found        (s1_victim_found),
    .victim_way   (s1_victim_way),
    .update       (s2_miss_accept),
    .update_set   (s2_set),
    .update_owner (s2_owner),
    .update_way   (s2_victim_way)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_action <= ACTION_NONE;
    end else begin
      s2_action <= s1_action;
    end
  end

  always_ff @(posedge clk) begin
    s2_owner <= s1_owner;
    s2_new <= in_req_valid;
    s2_write <= s1_write;
    s2_tag <= s1_tag;
    s2_set <= s1_set;
    s2_bank <= s1_bank;
    s2_word <= s1_word;
    s2_wdata <= s1_wdata;
    s2_wstrb <= s1_wstrb;
    s2_rtag <= s1_rtag;
    s2_way <= s1_way;
    s2_victim_way <= s1_victim_way;
    s2_victim_found <= s1_victim_found;
    s2_pending_ways <= s1_entry_ways;
    s2_merging_ways <= s1_merging_ways;
    s2_write_ahead_ways <= s1_write_ahead_ways;
    s2_vb <= request_vb[s1_owner];
    s2_evict_tag <= request_victim_tag[s1_owner];
    s2_evict_dirty <= request_victim_dirty[s1_owner];
    s2_fill <= request_fill[s1_owner];
  end

  // Compare tags and address the data row, cycle 3

  logic [7:0]   s2_way_valid;
  logic [7:0]   s2_way_dirty;
  logic [7:0]   s2_valid_next;
  logic [7:0]   s2_dirty_next;
  logic         s2_row_update;
  logic [7:0]   s2_hit_vector;
  logic [7:0]   s2_parity_vector;
  logic [2:0]   s2_hit_way;
  logic         s2_hit;
  logic         s2_poisoned;
  logic         s2_tag_error;
  logic [1:0]   s2_quarter;
  logic         s2_miss;
  logic         s2_line_busy;
  logic         s2_victim_taken;
  logic         s2_victim_pending;
  logic         s2_victim_dirty;
  logic         s2_victim_sure;
  logic         s2_victim_unsure;
  logic         s2_victim_read;
  logic         s2_miss_accept;
  logic [18:0]  s2_victim_tag;
  logic [19:0]  s2_other_half;
  logic [19:0]  s2_new_half;
  logic [127:0] pending_read_row;
  logic [63:0]  pending_read_check;
  logic [511:0] fill_read_data;
  logic [63:0]  fill_read_check;
  logic [63:0]  inject_pattern;

  bank_tag_compare u_tag_compare (
    .tag_word     (tag_rdata),
    .way_valid    (s2_way_valid),
    .lookup_tag   (s2_tag),
    .hit          (s2_hit_vector),
    .parity_error (s2_parity_vector),
    .hit_way      (s2_hit_way)
  );

  assign s2_hit = |s2_hit_vector;
  assign s2_poisoned = |(s2_parity_vector & s2_way_dirty);
  assign s2_lookup = (s2_action == ACTION_LOOKUP);
  assign s2_quarter = s2_word[2:1];

  // Find the line in another miss or in a victim buffer
  always_comb begin
    s2_line_busy = 1'b0;
    for (int i = 0; i < 8; i++) begin
      if ((3'(i) != s2_owner) && (request_state[i] inside {STATE_MISS, STATE_FILL, STATE_INSTALL, STATE_ERROR})) begin
        if ((request_tag[i] == s2_tag) && (request_set[i] == s2_set)) begin
          s2_line_busy = 1'b1;
        end
        if (request_victim_dirty[i] && !request_evicted[i] && (request_victim_tag[i] == s2_tag) && (request_set[i] == s2_set)) begin
          s2_line_busy = 1'b1;
        end
      end
    end
    for (int v = 0; v < FILL_LINES; v++) begin
      if (victim_state[v][1] && (victim_tag[v] == s2_tag) && (victim_set[v] == s2_set)) begin
        s2_line_busy = 1'b1;
      end
    end
  end

  // Count a victim dirty while another requester's write holds it
  // A write hit up to two slots ahead is not yet known to be accepted, since
  // its merge may refuse it for a double error. It counts now, and the miss
  // takes it back once the refusal is registered (merge_refused).
  assign s2_victim_taken = s3_write_hit & (s3_set == s2_set) & (s3_hit_way == s2_victim_way);
  assign s2_victim_pending = s2_pending_ways[s2_victim_way]
                           | (s2_merging_ways[s2_victim_way] & ~merge_refused);
  assign s2_victim_sure = s2_way_dirty[s2_victim_way] | s2_victim_pending;
  assign s2_victim_dirty = s2_way_valid[s2_victim_way]
                         & (s2_victim_sure | s2_write_ahead_ways[s2_victim_way] | s2_victim_taken);
  assign s2_victim_unsure = s2_miss_accept & s2_way_valid[s2_victim_way] & ~s2_victim_sure;

  // Refuse a would-be miss in a set that holds a dirty way with a bad tag
  // That way's line address is lost, so any miss there may be an access to it.
  assign s2_tag_error = s2_lookup & ~s2_hit & s2_poisoned;

  // Take the victim out of the ways at the miss, its row stays until the victim read
  assign s2_miss = s2_lookup & ~s2_hit & ~s2_poisoned;
  assign s2_miss_accept = s2_miss & ~s2_line_busy & s2_victim_found;

  // Hold the victim read while a write of its line waits for its write-back
  assign s2_victim_read = (s2_action == ACTION_VICTIM)
                        & ~s2_pending_ways[s2_way] & ~s2_merging_ways[s2_way] & ~s2_write_ahead_ways[s2_way];

  assign data_addr = s2_lookup ? {s2_set, s2_hit_way} : {s2_set, s2_way};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      data_enable[q] = ((s2_lookup || (s2_action == ACTION_WRITE_BACK)) && (s2_quarter == 2'(q)))
                     | (s2_action == ACTION_VICTIM)
                     | (s2_action == ACTION_REFILL);
    end
  end

  assign data_write = (s2_action == ACTION_WRITE_BACK) | (s2_action == ACTION_REFILL);
  assign check_enable = (s2_action != ACTION_NONE) & (s2_action != ACTION_ANSWER);
  assign check_write = data_write;

  // Store injected errors with the check byte of the true data
  assign inject_pattern = {62'd0, inject[1], inject[0] | inject[1]};

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      if (s2_action == ACTION_WRITE_BACK) begin
        data_wdata[q] = pending_read_row;
      end else begin
        data_wdata[q] = fill_read_data[128 * q +: 128] ^ {inject_pattern, inject_pattern};
      end
    end
    check_wdata = (s2_action == ACTION_WRITE_BACK) ? pending_read_check : fill_read_check;
  end

  assign s2_victim_tag = tag_rdata[s2_victim_way[2:1]][23 * s2_victim_way[0] +: 19];

  assign s2_new_half = {^s2_tag, s2_tag};

  // Take the other half from a refill writing the same word this cycle
  always_comb begin
    s2_other_half = tag_rdata[s2_victim_way[2:1]][23 * {4'd0, ~s2_victim_way[0]} +: 20];
    if (s1_refill && (s1_set == s2_set) && (s1_way == (s2_victim_way ^ 3'd1))) begin
      s2_other_half = s1_new_half;
    end
  end

  // Outcome report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= s2_lookup & ~s2_write & s2_hit;
    end
  end

  always_ff @(posedge clk) begin
    hit_owner <= s2_owner;
  end

  // Valid and dirty flops, one row written back by every slot
  always_comb begin
    s2_valid_next = s2_way_valid;
    s2_dirty_next = s2_way_dirty;
    // Drop clean ways with a bad tag, memory holds their data
    if (s2_lookup) begin
      s2_valid_next = s2_way_valid & ~(s2_parity_vector & ~s2_way_dirty);
    end
    if (s2_action == ACTION_WRITE_BACK) begin
      s2_dirty_next[s2_way] = 1'b1;
    end
    if (s2_miss_accept) begin
      s2_valid_next[s2_victim_way] = 1'b0;
      s2_dirty_next[s2_victim_way] = 1'b0;
    end
    if (s2_action == ACTION_REFILL) begin
      s2_valid_next[s2_way] = 1'b1;
      s2_dirty_next[s2_way] = s2_write;
    end
    // A failed miss gives back its dirty victim, which nothing touched meanwhile
    if ((s2_action == ACTION_ANSWER) && s2_evict_dirty) begin
      s2_valid_next[s2_way] = 1'b1;
      s2_dirty_next[s2_way] = 1'b1;
    end
  end

  assign s2_row_update = (s2_action != ACTION_NONE);

  // Clock each set's row behind its own gate, held open through reset
  for (genvar set = 0; set < 32; set++) begin : g_line_state
    logic       row_clock;
    logic [7:0] valid_q;
    logic [7:0] dirty_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (!rst_n || (s2_row_update && (s2_set == 5'(set)))),
      .scan_en (scan_en),
      .gclk    (row_clock)
    );

    always_ff @(posedge row_clock) begin
      if (!rst_n) begin
        valid_q <= 8'd0;
        dirty_q <= 8'd0;
      end else begin
        valid_q <= s2_valid_next;
        dirty_q <= s2_dirty_next;
      end
    end

    assign line_valid[set] = valid_q;
    assign line_dirty[set] = dirty_q;
  end

  // Read the row a cycle early to keep the flops off the lookup path
  always_ff @(posedge clk) begin
    if (s2_row_update && (s2_set == s1_set)) begin
      s2_way_valid <= s2_valid_next;
      s2_way_dirty <= s2_dirty_next;
    end else begin
      s2_way_valid <= line_valid[s1_set];
      s2_way_dirty <= line_dirty[s1_set];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_action <= ACTION_NONE;
    end else begin
      s3_action <= s2_action;
    end
  end

  always_ff @(posedge clk) begin
    s3_owner <= s2_owner;
    s3_write <= s2_write;
    s3_set <= s2_set;
    s3_word <= s2_word;
    s3_wdata <= s2_wdata;
    s3_wstrb <= s2_wstrb;
    s3_rtag <= s2_rtag;
    s3_hit <= s2_hit;
    s3_hit_way <= s2_hit_way;
    s3_tag_error <= s2_tag_error;
    s3_victim_load <= s2_victim_read;
    s3_unsure_ahead <= s2_victim_unsure & s2_write_ahead_ways[s2_victim_way];
    s3_unsure_taken <= s2_victim_unsure & s2_victim_taken;
    s3_vb <= s2_vb;
    s3_fill <= s2_fill;
    s3_refill_word <= fill_read_data[64 * s2_word +: 64];
  end

  // Match pending writes, cycle 4

  logic        forward_row_hit;
  logic        forward_check_hit;
  logic [127:0] forward_row;
  logic [63:0] forward_check;
  logic        s3_bypass_check;
  logic        s3_bypass_row;
  logic        victim_load_error;

  assign s3_lookup = (s3_action == ACTION_LOOKUP);
  assign s3_write_hit = s3_lookup & s3_write & s3_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_action <= ACTION_NONE;
      s4_merge <= 1'b0;
      s4_victim_load <= 1'b0;
    end else begin
      s4_action <= s3_action;
      s4_merge <= s3_write_hit;
      s4_victim_load <= s3_victim_load;
    end
  end

  // Keep a victim's dirty count from the write one slot ahead until that write's merge is known
  always_ff @(posedge clk) begin
    s4_unsure_taken <= s3_unsure_taken & ~(s3_unsure_ahead & ~merge_refused);
  end

  // A merge landing at the end of this cycle is taken whole in the next one
  assign s3_bypass_check = s3_lookup & s4_merge & s4_merge_accept & (s4_set == s3_set) & (s4_way == s3_hit_way);
  assign s3_bypass_row = s3_bypass_check & (s4_word[2:1] == s3_word[2:1]);

  always_ff @(posedge clk) begin
    s4_owner <= s3_owner;
    s4_write <= s3_write;
    s4_set <= s3_set;
    s4_way <= s3_hit_way;
    s4_word <= s3_word;
    s4_wdata <= s3_wdata;
    s4_wstrb <= s3_wstrb;
    s4_rtag <= s3_rtag;
    s4_hit <= s3_hit;
    s4_tag_error <= s3_tag_error;
    s4_victim_error <= victim_load_error;
    s4_vb <= s3_vb;
    s4_fill <= s3_fill;
    s4_bypass_row <= s3_bypass_row;
    s4_bypass_check <= s3_bypass_check;
    if (s3_action == ACTION_REFILL) begin
      s4_row <= {s3_refill_word, s3_refill_word};
    end else if (s3_lookup && forward_row_hit) begin
      s4_row <= forward_row;
    end else begin
      s4_row <= data_rdata[s3_word[2:1]];
    end
    s4_check <= (s3_lookup && forward_check_hit) ? forward_check : check_rdata;
  end

  // Forward, correct, merge and answer, cycle 5

  logic [127:0] s4_line_row;
  logic [63:0]  s4_line_check;
  logic [63:0]  s4_old_word;
  logic [63:0]  s4_corrected;
  logic         s4_single_error;
  logic         s4_double_error;
  logic [63:0]  s4_merged;
  logic [7:0]   s4_new_byte;
  logic [63:0]  s4_stored;
  logic [127:0] s4_merge_row;
  logic [63:0]  s4_merge_check;
  logic         s4_answer;
  logic         s4_error;
  logic [63:0]  s4_data;

  assign s4_line_row = s4_bypass_row ? last_merge_row : s4_row;
  assign s4_line_check = s4_bypass_check ? last_merge_check : s4_check;
  assign s4_old_word = s4_line_row[64 * s4_word[0] +: 64];

  bank_secded_decode u_decode (
    .data         (s4_old_word),
    .check        (s4_line_check[8 * s4_word +: 8]),
    .corrected    (s4_corrected),
    .single_error (s4_single_error),
    .double_error (s4_double_error)
  );

  // Merge the write strobes into the corrected word
  always_comb begin
    s4_merged = s4_corrected;
    for (int b = 0; b < 8; b++) begin
      if (s4_wstrb[b]) begin
        s4_merged[8 * b +: 8] = s4_wdata[8 * b +: 8];
      end
    end
  end

  bank_secded_encode u_encode (
    .data  (s4_merged),
    .check (s4_new_byte)
  );

  assign s4_stored = s4_merged ^ inject_pattern;
  assign s4_merge_accept = ~s4_double_error;

  // Register a refused merge for the misses that counted its write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_refused <= 1'b0;
    end else begin
      merge_refused <= s4_merge & ~s4_merge_accept;
    end
  end

  always_comb begin
    s4_merge_row = s4_line_row;
    s4_merge_check = s4_line_check;
    for (int h = 0; h < 2; h++) begin
      if (s4_word[0] == 1'(h)) begin
        s4_merge_row[64 * h +: 64] = s4_stored;
      end
    end
    for (int w = 0; w < 8; w++) begin
      if (s4_word == 3'(w)) begin
        s4_merge_check[8 * w +: 8] = s4_new_byte;
      end
    end
  end

  // Keep the last merged rows for the lookup one slot behind
  clock_gate u_last_merge_gate (
    .clk     (clk),
    .enable  (s4_merge),
    .scan_en (scan_en),
    .gclk    (last_merge_clock)
  );

  always_ff @(posedge last_merge_clock) begin
    last_merge_row <= s4_merge_row;
    last_merge_check <= s4_merge_check;
  end

  bank_pending_writes u_pending_writes (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .match_set         (s3_set),
    .match_way         (s3_hit_way),
    .match_quarter     (s3_word[2:1]),
    .forward_row_hit   (forward_row_hit),
    .forward_check_hit (forward_check_hit),
    .forward_row       (forward_row),
    .forward_check     (forward_check),
    .pending_set       (s1_set),
    .pending_ways      (s1_entry_ways),
    .merging_ways      (s1_merging_ways),
    .merge             (s4_merge),
    .merge_accept      (s4_merge_accept),
    .merge_owner       (s4_owner),
    .merge_set         (s4_set),
    .merge_way         (s4_way),
    .merge_word        (s4_word),
    .merge_row         (s4_merge_row),
    .merge_check       (s4_merge_check),
    .read_index        (s2_owner),
    .read_row          (pending_read_row),
    .read_check        (pending_read_check),
    .release_entry     (s4_action == ACTION_WRITE_BACK),
    .release_index     (s4_owner)
  );

  // Decide the response of the slot
  always_comb begin
    s4_answer = 1'b0;
    s4_error = 1'b0;
    s4_data = 64'd0;
    case (s4_action)
      ACTION_LOOKUP: begin
        if (s4_tag_error) begin
          s4_answer = 1'b1;
          s4_error = 1'b1;
        end else if (s4_hit && !s4_write) begin
          s4_answer = 1'b1;
          s4_error = s4_double_error;
          s4_data = s4_double_error ? 64'd0 : s4_corrected;
        end else if (s4_merge && s4_double_error) begin
          s4_answer = 1'b1;
          s4_error = 1'b1;
        end
      end
      ACTION_WRITE_BACK: begin
        s4_answer = 1'b1;
      end
      ACTION_REFILL: begin
        s4_answer = 1'b1;
        s4_data = s4_write ? 64'd0 : s4_row[63:0];
      end
      ACTION_ANSWER: begin
        s4_answer = 1'b1;
        s4_error = 1'b1;
      end
      default: begin
        s4_answer = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= s4_answer;
    end
  end

  always_ff @(posedge clk) begin
    rsp_owner <= s4_owner;
    rsp_error <= s4_error;
    rsp_data <= s4_data;
    rsp_tag <= s4_rtag;
  end

  // Serve the memory side

  logic        fill_free_found;
  logic [1:0]  fill_free_index;
  logic        victim_free_found;
  logic [1:0]  victim_free_index;
  logic [2:0]  flit_beats_left;
  logic [1:0]  flit_beat;
  logic [1:0]  flit_vb;
  logic [127:0] flit_beat_data;
  logic        grant_miss_accept;
  logic        grant_wb_found;
  logic [1:0]  grant_wb_index;
  logic [2:0]  beat_owner;
  logic        beat_accept;

  always_comb begin
    fill_free_found = 1'b0;
    fill_free_index = 2'd0;
    victim_free_found = 1'b0;
    victim_free_index = 2'd0;
    for (int f = FILL_LINES - 1; f >= 0; f--) begin
      if (!fill_busy[f]) begin
        fill_free_found = 1'b1;
        fill_free_index = 2'(f);
      end
      if (victim_state[f] == VICTIM_FREE) begin
        victim_free_found = 1'b1;
        victim_free_index = 2'(f);
      end
    end
  end

  // Offers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      miss_offer <= 8'd0;
      wb_offer <= 8'd0;
    end else begin
      for (int r = 0; r < 8; r++) begin
        miss_offer[r] <= ready & ~abort & (request_state[r] == STATE_MISS) & fill_free_found & victim_free_found;
        // Offer a line that passed its check already in the cycle it is held
        wb_offer[r] <= s4_victim_load & ~s4_victim_error & (s4_owner == 3'(r));
        for (int v = 0; v < FILL_LINES; v++) begin
          if ((victim_state[v] == VICTIM_HELD) && (victim_owner[v] == 3'(r))) begin
            wb_offer[r] <= 1'b1;
          end
        end
      end
    end
  end

  // Grants that find nothing to do are dropped and send no flit
  // A grant taken while mem_abort is high is swept like any waiting fill
  assign grant_miss_accept = grant_valid & ~grant_write & (flit_beats_left == 3'd0)
                           & (request_state[grant_owner] == STATE_MISS) & fill_free_found
                           & (~request_victim_dirty[grant_owner] | victim_free_found);

  always_comb begin
    grant_wb_found = 1'b0;
    grant_wb_index = 2'd0;
    for (int v = FILL_LINES - 1; v >= 0; v--) begin
      if ((victim_state[v] == VICTIM_HELD) && (victim_owner[v] == grant_owner)) begin
        grant_wb_found = grant_valid & grant_write & (flit_beats_left == 3'd0);
        grant_wb_index = 2'(v);
      end
    end
  end

  bank_victim_buffer #(
    .FILL_LINES (FILL_LINES)
  ) u_victim_buffer (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (s3_victim_load),
    .load_entry (s3_vb),
    .load_data  ({data_rdata[3], data_rdata[2], data_rdata[1], data_rdata[0]}),
    .load_check (check_rdata),
    .load_error (victim_load_error),
    .read_entry (flit_vb),
    .read_beat  (flit_beat),
    .read_data  (flit_beat_data)
  );

  // Flits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_flit_valid <= 1'b0;
      flit_beats_left <= 3'd0;
    end else begin
      mem_flit_valid <= (flit_beats_left != 3'd0) | grant_miss_accept | grant_wb_found;
      if (flit_beats_left != 3'd0) begin
        flit_beats_left <= flit_beats_left - 3'd1;
      end else if (grant_wb_found) begin
        flit_beats_left <= 3'd4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_beats_left != 3'd0) begin
      mem_flit <= flit_beat_data;
      flit_beat <= flit_beat + 2'd1;
    end else if (grant_wb_found) begin
      mem_flit <= {2'b10, victim_bank[grant_wb_index], grant_wb_index, 90'd0,
                   victim_tag[grant_wb_index], victim_set[grant_wb_index], victim_bank[grant_wb_index], 6'd0};
      flit_vb <= grant_wb_index;
      flit_beat <= 2'd0;
    end else begin
      mem_flit <= {2'b01, request_bank[grant_owner], fill_free_index, 90'd0,
                   request_tag[grant_owner], request_set[grant_owner], request_bank[grant_owner], 6'd0};
    end
  end

  // Refill beats
  assign beat_owner = fill_owner[beat_entry];
  assign beat_accept = beat_valid & fill_busy[beat_entry] & (request_state[beat_owner] == STATE_FILL) & ~abort;

  bank_fill_buffer #(
    .FILL_LINES (FILL_LINES)
  ) u_fill_buffer (
    .clk          (clk),
    .scan_en      (scan_en),
    .beat_valid   (beat_accept),
    .beat_entry   (beat_entry),
    .beat_index   (fill_count[beat_entry]),
    .beat_data    (beat_data),
    .merge_write  (request_write[beat_owner]),
    .merge_word   (request_word[beat_owner]),
    .merge_data   (request_wdata[beat_owner]),
    .merge_strobe (request_wstrb[beat_owner]),
    .read_entry   (s2_fill),
    .read_data    (fill_read_data),
    .read_check   (fill_read_check)
  );

  // Fill entries and victim buffers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int f = 0; f < FILL_LINES; f++) begin
        fill_busy[f] <= 1'b0;
        victim_state[f] <= VICTIM_FREE;
      end
    end else begin
      if (grant_miss_accept) begin
        fill_busy[fill_free_index] <= 1'b1;
        fill_owner[fill_free_index] <= grant_owner;
        fill_count[fill_free_index] <= 2'd0;
        fill_failed[fill_free_index] <= 1'b0;
        if (request_victim_dirty[grant_owner]) begin
          victim_state[victim_free_index] <= VICTIM_RESERVED;
        end
      end
      if (grant_wb_found) begin
        victim_state[grant_wb_index] <= VICTIM_SENT;
      end
      if (beat_accept) begin
        fill_count[beat_entry] <= fill_count[beat_entry] + 2'd1;
        fill_failed[beat_entry] <= fill_failed[beat_entry] | beat_error;
        if (beat_last && (fill_failed[beat_entry] || beat_error)) begin
          fill_busy[beat_entry] <= 1'b0;
          if (request_victim_dirty[beat_owner]) begin
            victim_state[request_vb[beat_owner]] <= VICTIM_FREE;
          end
        end
      end
      if (done_valid && (victim_state[done_entry] == VICTIM_SENT)) begin
        victim_state[done_entry] <= VICTIM_FREE;
      end
      if (abort) begin
        for (int r = 0; r < 8; r++) begin
          if (request_state[r] == STATE_FILL) begin
            fill_busy[request_fill[r]] <= 1'b0;
            if (request_victim_dirty[r]) begin
              victim_state[request_vb[r]] <= VICTIM_FREE;
            end
          end
        end
        for (int v = 0; v < FILL_LINES; v++) begin
          if (victim_state[v] == VICTIM_SENT) begin
            victim_state[v] <= VICTIM_FREE;
          end
        end
      end
      if (s2_victim_read) begin
        victim_owner[s2_vb] <= s2_owner;
        victim_tag[s2_vb] <= s2_evict_tag;
        victim_set[s2_vb] <= s2_set;
        victim_bank[s2_vb] <= s2_bank;
      end

      // Hold the line for its writeback only once every word has passed the check
      // A double error cancels the eviction and drops the refill, so the line
      // stays in its way and is never sent to memory with a bad word.
      if (s4_victim_load) begin
        victim_state[s4_vb] <= s4_victim_error ? VICTIM_FREE : VICTIM_HELD;
        if (s4_victim_error) begin
          fill_busy[s4_fill] <= 1'b0;
        end
      end
      if (s4_action == ACTION_REFILL) begin
        fill_busy[s4_fill] <= 1'b0;
      end
    end
  end

  // Update the request registers

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 8; r++) begin
        request_state[r] <= STATE_IDLE;
      end
    end else begin
      // Memory side
      if (grant_miss_accept) begin
        request_state[grant_owner] <= STATE_FILL;
      end
      if (beat_accept && beat_last) begin
        request_state[beat_owner] <= (fill_failed[beat_entry] || beat_error) ? STATE_ERROR : STATE_INSTALL;
      end
      if (abort) begin
        for (int r = 0; r < 8; r++) begin
          if (request_state[r] == STATE_FILL) begin
            request_state[r] <= STATE_ERROR;
          end
        end
      end

      // Lookup outcome ahead of the answer
      if (s2_miss) begin
        request_state[s2_owner] <= s2_miss_accept ? STATE_MISS : STATE_RETRY;
      end
      if (s3_write_hit) begin
        request_state[s3_owner] <= STATE_WRITE_BACK;
      end

      // Answer a cancelled eviction in the next usable slot
      if (s4_victim_load && s4_victim_error) begin
        request_state[s4_owner] <= STATE_ERROR;
      end

      // Answered in this slot
      if (s4_answer) begin
        request_state[s4_owner] <= STATE_IDLE;
      end
    end
  end

  // Load a new request behind its requester's clock gate
  for (genvar r = 0; r < 8; r++) begin : g_request
    clock_gate u_gate (
      .clk     (clk),
      .enable  (s2_lookup && s2_new && (s2_owner == 3'(r))),
      .scan_en (scan_en),
      .gclk    (request_clock[r])
    );

    logic        write_q;
    logic [18:0] tag_q;
    logic [4:0]  set_q;
    logic [1:0]  bank_q;
    logic [2:0]  word_q;
    logic [63:0] wdata_q;
    logic [7:0]  wstrb_q;
    logic [3:0]  rtag_q;

    always_ff @(posedge request_clock[r]) begin
      write_q <= s2_write;
      tag_q <= s2_tag;
      set_q <= s2_set;
      bank_q <= s2_bank;
      word_q <= s2_word;
      wdata_q <= s2_wdata;
      wstrb_q <= s2_wstrb;
      rtag_q <= s2_rtag;
    end

    assign request_write[r] = write_q;
    assign request_tag[r] = tag_q;
    assign request_set[r] = set_q;
    assign request_bank[r] = bank_q;
    assign request_word[r] = word_q;
    assign request_wdata[r] = wdata_q;
    assign request_wstrb[r] = wstrb_q;
    assign request_rtag[r] = rtag_q;
  end

  always_ff @(posedge clk) begin
    if (s2_miss_accept) begin
      request_way[s2_owner] <= s2_victim_way;
      request_victim_dirty[s2_owner] <= s2_victim_dirty;
      request_victim_tag[s2_owner] <= s2_victim_tag;
      request_evicted[s2_owner] <= 1'b0;
    end
    // Take back a victim's dirty count from writes that were refused
    if (s3_unsure_ahead && merge_refused && !s3_unsure_taken) begin
      request_victim_dirty[s3_owner] <= 1'b0;
    end
    if (s4_unsure_taken && merge_refused) begin
      request_victim_dirty[s4_owner] <= 1'b0;
    end
    if (s4_victim_load && !s4_victim_error) begin
      request_evicted[s4_owner] <= 1'b1;
    end
    if (s3_write_hit) begin
      request_way[s3_owner] <= s3_hit_way;
    end

    if (grant_miss_accept) begin
      request_fill[grant_owner] <= fill_free_index;
      request_vb[grant_owner] <= victim_free_index;
    end

    // Keep waiting misses' copies of the other way current. The copy taken by
    // a lookup in this cycle was already bypassed at its source.
    for (int r = 0; r < 8; r++) begin
      if (s1_refill && (request_state[r] inside {STATE_MISS, STATE_FILL, STATE_INSTALL})
          && (request_set[r] == s1_set) && (request_way[r] == (s1_way ^ 3'd1))) begin
        if (request_way[r][0]) begin
          request_tag_word[r][19:0] <= s1_new_half;
        end else begin
          request_tag_word[r][39:20] <= s1_new_half;
        end
      end
    end

    if (s2_miss_accept) begin
      request_tag_word[s2_owner] <= s2_victim_way[0] ? {s2_new_half, s2_other_half} : {s2_other_half, s2_new_half};
    end
  end

endmodule
