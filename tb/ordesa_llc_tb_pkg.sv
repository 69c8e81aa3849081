// Ordesa-LLC testbench package

`timescale 1ns/1ps

package ordesa_llc_tb_pkg;

  // DRAM contents, one 64-bit word per 8-byte address (index = addr[31:3])
  logic [63:0] dram_words [bit [28:0]];

  // DRAM model controls, set by the tests
  int unsigned dram_ready_pct    = 100;
  int unsigned dram_read_delay   = 4;
  int unsigned dram_read_jitter  = 0;
  int unsigned dram_write_delay  = 4;
  int unsigned dram_write_jitter = 0;
  int unsigned dram_beat_gap_pct = 0;
  bit          dram_interleave   = 0;
  bit          dram_slverr_on    = 0;
  bit [31:0]   dram_slverr_line  = 0;
  bit          dram_ar_hold      = 0;
  bit          dram_r_hold       = 0;
  bit          dram_b_hold       = 0;
  bit          dram_newest_first = 0;

  // Array upsets asked for by the tests. The data and check macro models
  // apply one at the next falling edge of their clock, in the one row that
  // holds exactly the given contents.
  bit           upset_armed    = 0;
  bit           upset_in_check = 0;
  bit [7:0]     upset_row      = 0;
  logic [127:0] upset_match    = '0;
  logic [127:0] upset_flip     = '0;
  int unsigned  upset_count    = 0;

  // Transactions opened before a core reset are left out of the line checks
  int unsigned dram_epoch = 0;

  // Lines that some write has reached, the only ones a writeback may carry
  bit dram_line_written [bit [25:0]];

  // DRAM model counters
  int unsigned dram_reads_by_line [bit [25:0]];
  int unsigned dram_writes_by_line [bit [25:0]];
  int unsigned dram_read_bursts   = 0;
  int unsigned dram_write_bursts  = 0;
  int unsigned dram_slverr_sent   = 0;
  int unsigned dram_interleaved   = 0;
  int unsigned dram_reads_open    = 0;
  int unsigned dram_writes_open   = 0;
  int unsigned dram_max_ready_wait = 1;
  int unsigned dram_max_read_time  = 0;
  int unsigned dram_max_write_time = 0;
  int unsigned dram_errors        = 0;
  string       dram_first_error   = "";

  // Give untouched DRAM a value derived from its address
  function automatic logic [63:0] initial_word(bit [28:0] index);
    logic [31:0] byte_addr;
    byte_addr = {index, 3'b000};
    return {byte_addr ^ 32'hA5C3_0F96, ~byte_addr ^ 32'h1357_9BDF};
  endfunction

  function automatic logic [63:0] dram_read_word(bit [28:0] index);
    if (dram_words.exists(index))
      return dram_words[index];
    return initial_word(index);
  endfunction

  function automatic void dram_report(string message);
    dram_errors++;
    if (dram_first_error == "")
      dram_first_error = message;
  endfunction

  function automatic int unsigned reads_of(bit [31:0] addr);
    return dram_reads_by_line.exists(addr[31:6]) ? dram_reads_by_line[addr[31:6]] : 0;
  endfunction

  function automatic int unsigned writes_of(bit [31:0] addr);
    return dram_writes_by_line.exists(addr[31:6]) ? dram_writes_by_line[addr[31:6]] : 0;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0)
      return 0;
    return $urandom % limit;
  endfunction

endpackage
