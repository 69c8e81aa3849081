// Two-clock FIFO pointer

module top_fifo_pointer #(
  parameter int ADDR_WIDTH = 7
) (
  input  logic                clk,
  input  logic                clear,
  input  logic                advance,
  output logic [ADDR_WIDTH:0] binary,
  output logic [ADDR_WIDTH:0] gray
);

  logic                base_advance;
  logic [ADDR_WIDTH:0] base;

  // Add last cycle's advance, so a port strobe only reaches one flop and the macro enable
  assign binary = base + {{ADDR_WIDTH{1'b0}}, base_advance};

  // Clear only by the reset handshake, so the other side never sees a jump
  always_ff @(posedge clk) begin
    if (clear) begin
      base_advance <= 1'b0;
      base         <= '0;
      gray         <= '0;
    end else begin
      base_advance <= advance;
      base         <= binary;
      gray         <= binary ^ (binary >> 1);
    end
  end

endmodule
