// Reset synchronizer

// Assertion and release both take two clock edges, because the kit's
// scan flops have no reset pin. Ports that must stop at once are forced
// by the raw pin where they leave the design.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= rst_pin_n;
    sync_stage2 <= sync_stage1;
  end

  assign rst_n = sync_stage2;

endmodule
