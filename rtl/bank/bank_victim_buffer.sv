// Victim buffer lines

module bank_victim_buffer #(
  parameter int FILL_LINES = 2
) (
  input  logic         clk,
  input  logic         scan_en,

  input  logic         load,
  input  logic [1:0]   load_entry,
  input  logic [511:0] load_data,
  input  logic [63:0]  load_check,
  output logic         load_error,

  // Corrected data beat for a W flit
  input  logic [1:0]   read_entry,
  input  logic [1:0]   read_beat,
  output logic [127:0] read_data
);

  logic [511:0] line_data [FILL_LINES];
  logic [63:0]  line_check [FILL_LINES];
  logic [127:0] beat_data;
  logic [15:0]  beat_check;
  logic         unused_single [2];
  logic         unused_double [2];
  logic [63:0]  unused_load_corrected [8];
  logic         unused_load_single [8];
  logic [7:0]   word_error;
  logic         line_clock [FILL_LINES];

  // Check every word of the loaded line
  for (genvar w = 0; w < 8; w++) begin : g_check
    bank_secded_decode u_check (
      .data         (load_data[64 * w +: 64]),
      .check        (load_check[8 * w +: 8]),
      .corrected    (unused_load_corrected[w]),
      .single_error (unused_load_single[w]),
      .double_error (word_error[w])
    );
  end

  assign load_error = |word_error;

  for (genvar v = 0; v < FILL_LINES; v++) begin : g_line
    clock_gate u_gate (
      .clk     (clk),
      .enable  (load && (load_entry == 2'(v))),
      .scan_en (scan_en),
      .gclk    (line_clock[v])
    );

    logic [511:0] stored_data;
    logic [63:0]  stored_check;

    always_ff @(posedge line_clock[v]) begin
      stored_data <= load_data;
      stored_check <= load_check;
    end

    assign line_data[v] = stored_data;
    assign line_check[v] = stored_check;
  end

  always_comb begin
    beat_data = line_data[0][128 * read_beat +: 128];
    beat_check = line_check[0][16 * read_beat +: 16];
    for (int v = 1; v < FILL_LINES; v++) begin
      if (read_entry == 2'(v)) begin
        beat_data = line_data[v][128 * read_beat +: 128];
        beat_check = line_check[v][16 * read_beat +: 16];
      end
    end
  end

  // Correct single errors on the way out
  for (genvar h = 0; h < 2; h++) begin : g_decode
    bank_secded_decode u_decode (
      .data         (beat_data[64 * h +: 64]),
      .check        (beat_check[8 * h +: 8]),
      .corrected    (read_data[64 * h +: 64]),
      .single_error (unused_single[h]),
      .double_error (unused_double[h])
    );
  end

endmodule
