// Tag and parity compare

module bank_tag_compare (
  input  logic [45:0] tag_word [4],
  input  logic [7:0]  way_valid,
  input  logic [18:0] lookup_tag,
  output logic [7:0]  hit,
  output logic [7:0]  parity_error,
  output logic [2:0]  hit_way
);

  logic [19:0] entry [8];

  // Split the four words into eight ways
  always_comb begin
    for (int w = 0; w < 8; w++) begin
      entry[w] = tag_word[w / 2][23 * (w % 2) +: 20];
    end
  end

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      parity_error[w] = way_valid[w] & (^entry[w]);
      hit[w] = way_valid[w] & (entry[w][18:0] == lookup_tag) & ~(^entry[w]);
    end
  end

  // Encode the hit way, one hot by construction
  always_comb begin
    hit_way = 3'd0;
    for (int w = 0; w < 8; w++) begin
      hit_way = hit_way | ({3{hit[w]}} & 3'(w));
    end
  end

endmodule
