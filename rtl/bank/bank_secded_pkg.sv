// SEC-DED code tables

// Hsiao (72,64) code. Data bit i has check column COLUMN(i): the 56
// weight-3 bytes in increasing order, then the 8 lowest weight-5 bytes.
// Check bit j covers the data bits whose column has bit j set.
package bank_secded_pkg;

  localparam logic [63:0] CHECK_MASK [8] = '{
    64'hdf04_2258_44b1_2cb7,
    64'hef08_44a8_8952_555b,
    64'hf710_8931_1264_9a6d,
    64'h7b21_11c2_2388_e38e,
    64'hbd42_1e04_3c0f_03f0,
    64'h3e83_e007_c00f_fc00,
    64'hc0fc_0007_fff0_0000,
    64'h00ff_fff8_0000_0000
  };

  function automatic logic [7:0] column(input logic [5:0] bit_index);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      result[j] = CHECK_MASK[j][bit_index];
    end
    return result;
  endfunction

endpackage
