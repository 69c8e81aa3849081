// Replacement pointers

module bank_replacement (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] set,
  input  logic [2:0] owner,
  input  logic [7:0] allowed,
  output logic       found,
  output logic [2:0] victim_way,
  input  logic       update,
  input  logic [4:0] update_set,
  input  logic [2:0] update_owner,
  input  logic [2:0] update_way
);

  logic [2:0] pointer [32][8];
  logic [2:0] start;
  logic [2:0] candidate;

  assign start = pointer[set][owner];

  // Take the first allowed way at or after the pointer
  always_comb begin
    found = 1'b0;
    victim_way = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      candidate = start + 3'(i);
      if (allowed[candidate]) begin
        found = 1'b1;
        victim_way = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 32; s++) begin
        for (int r = 0; r < 8; r++) begin
          pointer[s][r] <= 3'd0;
        end
      end
    end else if (update) begin
      pointer[update_set][update_owner] <= update_way + 3'd1;
    end
  end

endmodule
