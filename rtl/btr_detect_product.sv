// Pair product previous x conj(current), summed over both antennas, in two register stages
module btr_detect_product (
  input  logic               clk,
  input  logic [31:0]        left,
  input  logic [31:0]        right,
  output logic signed [17:0] sum_i,
  output logic signed [17:0] sum_q
);

  // Operands of antenna a at [16a +: 16]: {sign q, magnitude q, sign i, magnitude i}
  logic [6:0] left_i [2];
  logic [6:0] left_q [2];
  logic [6:0] right_i [2];
  logic [6:0] right_q [2];
  logic       left_i_negative [2];
  logic       left_q_negative [2];
  logic       right_i_negative [2];
  logic       right_q_negative [2];

  for (genvar a = 0; a < 2; a++) begin : g_operand
    assign left_i[a] = left[16*a +: 7];
    assign left_i_negative[a] = left[16*a + 7];
    assign left_q[a] = left[16*a + 8 +: 7];
    assign left_q_negative[a] = left[16*a + 15];
    assign right_i[a] = right[16*a +: 7];
    assign right_i_negative[a] = right[16*a + 7];
    assign right_q[a] = right[16*a + 8 +: 7];
    assign right_q_negative[a] = right[16*a + 15];
  end

  // Stage 1: magnitude products and their signs
  // Terms 0 to 3 make the real part (ac + bd per antenna), terms 4 to 7 the imaginary part (bc - ad).
  logic [13:0] product [8];
  logic [7:0]  negative;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 2; a++) begin
      product[2*a] <= left_i[a] * right_i[a];
      negative[2*a] <= left_i_negative[a] ^ right_i_negative[a];
      product[2*a+1] <= left_q[a] * right_q[a];
      negative[2*a+1] <= left_q_negative[a] ^ right_q_negative[a];
      product[4+2*a] <= left_q[a] * right_i[a];
      negative[4+2*a] <= left_q_negative[a] ^ right_i_negative[a];
      product[4+2*a+1] <= left_i[a] * right_q[a];
      negative[4+2*a+1] <= !(left_i_negative[a] ^ right_q_negative[a]);
    end
  end

  // Stage 2: signed sums, negation as inversion plus a carry
  logic [17:0] term [8];
  logic [2:0]  negations_i;
  logic [2:0]  negations_q;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      term[k] = {4'd0, product[k]} ^ {18{negative[k]}};
    end
  end

  assign negations_i = 3'(negative[0]) + 3'(negative[1]) + 3'(negative[2]) + 3'(negative[3]);
  assign negations_q = 3'(negative[4]) + 3'(negative[5]) + 3'(negative[6]) + 3'(negative[7]);

  always_ff @(posedge clk) begin
    sum_i <= $signed(term[0] + term[1] + term[2] + term[3] + 18'(negations_i));
    sum_q <= $signed(term[4] + term[5] + term[6] + term[7] + 18'(negations_q));
  end

endmodule
