// Pending-write entries

module bank_pending_writes (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Forward from the entries to a lookup in its third cycle
  input  logic [4:0]   match_set,
  input  logic [2:0]   match_way,
  input  logic [1:0]   match_quarter,
  output logic         forward_row_hit,
  output logic         forward_check_hit,
  output logic [127:0] forward_row,
  output logic [63:0]  forward_check,

  // Ways of a set with a pending write, and the way being merged
  input  logic [4:0]   pending_set,
  output logic [7:0]   pending_ways,
  output logic [7:0]   merging_ways,

  // Merge of a write hit
  input  logic         merge,
  input  logic         merge_accept,
  input  logic [2:0]   merge_owner,
  input  logic [4:0]   merge_set,
  input  logic [2:0]   merge_way,
  input  logic [2:0]   merge_word,
  input  logic [127:0] merge_row,
  input  logic [63:0]  merge_check,

  // Write-back and release
  input  logic [2:0]   read_index,
  output logic [127:0] read_row,
  output logic [63:0]  read_check,
  input  logic         release_entry,
  input  logic [2:0]   release_index
);

  logic         valid [8];
  logic [4:0]   entry_set [8];
  logic [2:0]   entry_way [8];
  logic [1:0]   entry_quarter [8];
  logic [63:0]  entry_word [8][2];
  logic [7:0]   entry_byte [8][8];

  logic [7:0]   own;
  logic [7:0]   same_line;
  logic [7:0]   line_match;
  logic [7:0]   quarter_match;
  logic [7:0]   word_enable [2];
  logic [7:0]   byte_enable [8];
  logic         word_clock [8][2];
  logic         byte_clock [8][8];

  // Combine every matching entry, since all entries of a line agree
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      line_match[e] = valid[e] & (entry_set[e] == match_set) & (entry_way[e] == match_way);
      quarter_match[e] = line_match[e] & (entry_quarter[e] == match_quarter);
    end
  end

  always_comb begin
    forward_row = '0;
    forward_check = '0;
    for (int e = 0; e < 8; e++) begin
      forward_row = forward_row | ({128{quarter_match[e]}} & {entry_word[e][1], entry_word[e][0]});
      forward_check = forward_check | ({64{line_match[e]}}
                    & {entry_byte[e][7], entry_byte[e][6], entry_byte[e][5], entry_byte[e][4],
                       entry_byte[e][3], entry_byte[e][2], entry_byte[e][1], entry_byte[e][0]});
    end
    forward_row_hit = |quarter_match;
    forward_check_hit = |line_match;
  end

  // Ways with a pending write, and the way of this cycle's merge
  always_comb begin
    pending_ways = 8'd0;
    merging_ways = 8'd0;
    for (int e = 0; e < 8; e++) begin
      if (valid[e] && (entry_set[e] == pending_set)) begin
        pending_ways[entry_way[e]] = 1'b1;
      end
    end
    if (merge && (merge_set == pending_set)) begin
      merging_ways[merge_way] = 1'b1;
    end
  end

  always_comb begin
    read_row = {entry_word[read_index][1], entry_word[read_index][0]};
    for (int j = 0; j < 8; j++) begin
      read_check[8 * j +: 8] = entry_byte[read_index][j];
    end
  end

  // The merging entry loads the rows whole, and every other entry of the
  // line clocks in only the word and check byte written.
  always_comb begin
    for (int e = 0; e < 8; e++) begin
      own[e] = merge & (merge_owner == 3'(e));
      same_line[e] = merge & merge_accept & valid[e] & (entry_set[e] == merge_set) & (entry_way[e] == merge_way);
      for (int h = 0; h < 2; h++) begin
        word_enable[h][e] = own[e]
                          | (same_line[e] & (entry_quarter[e] == merge_word[2:1]) & (merge_word[0] == 1'(h)));
      end
      for (int j = 0; j < 8; j++) begin
        byte_enable[j][e] = own[e] | (same_line[e] & (merge_word == 3'(j)));
      end
    end
  end

  for (genvar e = 0; e < 8; e++) begin : g_entry
    for (genvar h = 0; h < 2; h++) begin : g_word
      logic [63:0] stored;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (word_enable[h][e]),
        .scan_en (scan_en),
        .gclk    (word_clock[e][h])
      );

      always_ff @(posedge word_clock[e][h]) begin
        stored <= merge_row[64 * h +: 64];
      end

      assign entry_word[e][h] = stored;
    end

    for (genvar j = 0; j < 8; j++) begin : g_byte
      logic [7:0] stored;

      clock_gate u_gate (
        .clk     (clk),
        .enable  (byte_enable[j][e]),
        .scan_en (scan_en),
        .gclk    (byte_clock[e][j])
      );

      always_ff @(posedge byte_clock[e][j]) begin
        stored <= merge_check[8 * j +: 8];
      end

      assign entry_byte[e][j] = stored;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 8; e++) begin
      if (own[e]) begin
        entry_set[e] <= merge_set;
        entry_way[e] <= merge_way;
        entry_quarter[e] <= merge_word[2:1];
      end
    end
  end

  // Valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 8; e++) begin
        valid[e] <= 1'b0;
      end
    end else begin
      if (release_entry) begin
        valid[release_index] <= 1'b0;
      end
      if (merge) begin
        valid[merge_owner] <= merge_accept;
      end
    end
  end

endmodule
