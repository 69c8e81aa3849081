// Scan shift driver

`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter real PERIOD_NS = 10.0
) (
  output logic              clock,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int          length [CHAINS];
  bit          inverts [CHAINS];
  bit          listed [CHAINS];
  int          pattern_bits;
  int          cycles;
  int          errors;
  int          trace;
  string       trace_path;
  logic [CHAINS-1:0] driven [$];

  // Read one line per chain: port bit, length and inversion (1 when odd)
  task automatic read_chains();
    string path;
    int    file;
    int    bit_index;
    int    chain_length;
    int    parity;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan: no +chains=FILE given");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan: cannot open %s", path);
    while ($fscanf(file, "%d %d %d\n", bit_index, chain_length, parity) == 3) begin
      if (bit_index < 0 || bit_index >= CHAINS || listed[bit_index])
        $fatal(1, "scan: bad or repeated chain %0d in %s", bit_index, path);
      length[bit_index]  = chain_length;
      inverts[bit_index] = parity[0];
      listed[bit_index]  = 1'b1;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++)
      if (!listed[c])
        $fatal(1, "scan: no length for chain %0d in %s", c, path);
  endtask

  initial begin
    clock   = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    errors  = 0;
    read_chains();
    if (!$value$plusargs("pattern_bits=%d", pattern_bits))
      pattern_bits = 64;

    // Shift long enough for every chain to return the whole pattern
    cycles = 0;
    for (int c = 0; c < CHAINS; c++)
      if (length[c] + pattern_bits > cycles)
        cycles = length[c] + pattern_bits;
    $display("scan: %0d chains, %0d shift cycles", CHAINS, cycles);

    // Record the bits driven before and seen after each shift
    trace = 0;
    if ($value$plusargs("trace=%s", trace_path))
      trace = $fopen(trace_path, "w");

    // Sample scan_out and drive the next scan_in bits while the clock is low
    for (int n = 0; n <= cycles; n++) begin
      #(PERIOD_NS / 4);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c] && n - length[c] < driven.size()) begin
          if (scan_out[c] !== (driven[n - length[c]][c] ^ inverts[c])) begin
            errors++;
            if (errors <= 20)
              $error("scan: chain %0d after %0d shifts: scan_out %b, expected %b", c, n,
                     scan_out[c], driven[n - length[c]][c] ^ inverts[c]);
          end
        end
      end
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = $urandom_range(1, 0);
      driven.push_back(scan_in);
      if (trace != 0)
        $fdisplay(trace, "%0d %b %b", n, scan_in, scan_out);
      if (n % 500 == 0)
        $display("scan: %0d of %0d shifts", n, cycles);
      #(PERIOD_NS / 4);
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
    end

    if (trace != 0)
      $fclose(trace);
    if (errors > 0)
      $error("scan: %0d mismatched bits", errors);
    else
      $display("scan: every chain returned its pattern");
    $finish;
  end

endmodule
