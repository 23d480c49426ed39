// CRS descrambling after the product: the turn conj(s(m)) s(m+1) / 2 applied to the pair sum
module btr_detect_descramble (
  input  logic [1:0] previous_bits,
  input  logic [1:0] bits,
  output logic       quarter,
  output logic       negate_i,
  output logic       negate_q
);

  // 1 or -1 when both sign patterns have the same parity, else j or -j
  logic opposite;

  assign quarter = (previous_bits[0] ^ previous_bits[1]) != (bits[0] ^ bits[1]);
  assign opposite = quarter ? previous_bits[0] != bits[1] : previous_bits[0] != bits[0];

  // 1: (i, q), -1: (-i, -q), j: (-q, i), -j: (q, -i), with i and q swapped on a quarter turn
  assign negate_i = quarter ? !opposite : opposite;
  assign negate_q = opposite;

endmodule
