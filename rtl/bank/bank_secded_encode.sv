// SEC-DED check byte

module bank_secded_encode
  import bank_secded_pkg::*;
(
  input  logic [63:0] data,
  output logic [7:0]  check
);

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      check[j] = ^(data & CHECK_MASK[j]);
    end
  end

endmodule
