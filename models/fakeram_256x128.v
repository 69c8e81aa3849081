// Behavioural model of fakeram_256x128

// Written for this project: the kit's model ORs each write into the old
// word. A read returns the word as it was before a write in the same cycle,
// and the output holds while ce_in is low.
module fakeram_256x128 (
  input  wire             clk,
  input  wire             ce_in,
  input  wire             we_in,
  input  wire [7:0]  addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // Apply an upset that the testbench asks for
  // The request stands in the testbench package, so every simulation of this
  // model compiles that package too. Only the row that holds exactly the
  // given contents takes the upset, so it lands in one bank.
  always @(negedge clk) begin
    if (ordesa_llc_tb_pkg::upset_armed && !ordesa_llc_tb_pkg::upset_in_check
        && mem[ordesa_llc_tb_pkg::upset_row] === ordesa_llc_tb_pkg::upset_match) begin
      mem[ordesa_llc_tb_pkg::upset_row] = mem[ordesa_llc_tb_pkg::upset_row] ^ ordesa_llc_tb_pkg::upset_flip;
      ordesa_llc_tb_pkg::upset_count++;
    end
  end

endmodule
