// SEC-DED check and correct

module bank_secded_decode
  import bank_secded_pkg::*;
(
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected,
  output logic        single_error,
  output logic        double_error
);

  logic [7:0]  expected;
  logic [7:0]  syndrome;
  logic [63:0] flip;
  logic        odd_weight;
  logic        check_bit_error;

  bank_secded_encode u_encode (
    .data  (data),
    .check (expected)
  );

  assign syndrome = expected ^ check;
  assign odd_weight = ^syndrome;

  // Match the syndrome against every data column
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      flip[i] = (syndrome == column(6'(i)));
    end
  end

  // Flag an error in the check byte itself
  always_comb begin
    check_bit_error = 1'b0;
    for (int j = 0; j < 8; j++) begin
      check_bit_error = check_bit_error | (syndrome == 8'(1 << j));
    end
  end

  // An odd syndrome that names no column is uncorrectable, like a double error.
  assign corrected = data ^ flip;
  assign single_error = odd_weight & ((|flip) | check_bit_error);
  assign double_error = (syndrome != 8'd0) & ~single_error;

endmodule
