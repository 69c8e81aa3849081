// Row copy fault for dirty_lines_every_set

`timescale 1ns/1ps

// Overwrite the valid and dirty row of set 28 in bank 0 with that of set 24
// once every line is installed. The case must then fail, because set 28
// holds ways 0, 4 and 5 and set 24 only 0, 1 and 4.
module ordesa_llc_tb_row_copy;

  initial begin
    wait (ordesa_llc_tb.dirty_lines_step == 1);
    @(negedge ordesa_llc_tb.core_clk);
    ordesa_llc_tb.dut.u_bank0.u_control.g_line_state[28].valid_q = ordesa_llc_tb.dut.u_bank0.u_control.g_line_state[24].valid_q;
    ordesa_llc_tb.dut.u_bank0.u_control.g_line_state[28].dirty_q = ordesa_llc_tb.dut.u_bank0.u_control.g_line_state[24].dirty_q;
    $display("[%0d] fault: the row of set 28 in bank 0 now holds the row of set 24", ordesa_llc_tb.cycle);
  end

endmodule

bind ordesa_llc_tb ordesa_llc_tb_row_copy u_row_copy ();
