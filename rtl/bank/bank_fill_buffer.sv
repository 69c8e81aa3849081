// Fill buffer lines

module bank_fill_buffer #(
  parameter int FILL_LINES = 2
) (
  input  logic         clk,
  input  logic         scan_en,

  // Refill beat, with a write miss merged
  input  logic         beat_valid,
  input  logic [1:0]   beat_entry,
  input  logic [1:0]   beat_index,
  input  logic [127:0] beat_data,
  input  logic         merge_write,
  input  logic [2:0]   merge_word,
  input  logic [63:0]  merge_data,
  input  logic [7:0]   merge_strobe,

  // Line read for the refill write
  input  logic [1:0]   read_entry,
  output logic [511:0] read_data,
  output logic [63:0]  read_check
);

  logic [127:0] beat_store [FILL_LINES][4];
  logic [15:0]  check_store [FILL_LINES][4];
  logic         beat_clock [FILL_LINES][4];
  logic [63:0]  word [2];
  logic [7:0]   check [2];

  // Merge the write into its word
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      word[h] = beat_data[64 * h +: 64];
      if (merge_write && (merge_word == {beat_index, 1'(h)})) begin
        for (int b = 0; b < 8; b++) begin
          if (merge_strobe[b]) begin
            word[h][8 * b +: 8] = merge_data[8 * b +: 8];
          end
        end
      end
    end
  end

  bank_secded_encode u_encode_low (
    .data  (word[0]),
    .check (check[0])
  );

  bank_secded_encode u_encode_high (
    .data  (word[1]),
    .check (check[1])
  );

  // Store each beat behind its own clock gate
  for (genvar f = 0; f < FILL_LINES; f++) begin : g_line
    for (genvar k = 0; k < 4; k++) begin : g_beat
      clock_gate u_gate (
        .clk     (clk),
        .enable  (beat_valid && (beat_entry == 2'(f)) && (beat_index == 2'(k))),
        .scan_en (scan_en),
        .gclk    (beat_clock[f][k])
      );

      logic [127:0] stored_data;
      logic [15:0]  stored_check;

      always_ff @(posedge beat_clock[f][k]) begin
        stored_data <= {word[1], word[0]};
        stored_check <= {check[1], check[0]};
      end

      assign beat_store[f][k] = stored_data;
      assign check_store[f][k] = stored_check;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      read_data[128 * k +: 128] = beat_store[0][k];
      read_check[16 * k +: 16] = check_store[0][k];
    end
    for (int f = 1; f < FILL_LINES; f++) begin
      if (read_entry == 2'(f)) begin
        for (int k = 0; k < 4; k++) begin
          read_data[128 * k +: 128] = beat_store[f][k];
          read_check[16 * k +: 16] = check_store[f][k];
        end
      end
    end
  end

endmodule
