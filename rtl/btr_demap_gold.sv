// Gold sequence of TS 36.211 section 7.2, four bits per step or sixteen bits skipped
//
// The 1600-step offset is taken serially. Column i of the x2 jump matrix is the state reached
// from bit i alone, and for i >= 3 column i is one LFSR step after column i+1, so the jump is
// a Horner sum over c_init bits 3..30 with the x2 register itself (28 cycles), plus the
// three columns of bits 0..2 added at the end. x1 starts from a fixed state.
module btr_demap_gold (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        jump,
  input  logic [30:0] c_init,
  input  logic        advance,
  input  logic        advance_long,
  output logic        busy,
  output logic [3:0]  bits
);

  localparam logic [30:0] X1_START = 31'h5E485840;
  localparam logic [30:0] X2_COLUMN_0 = 31'h70889900;
  localparam logic [30:0] X2_COLUMN_1 = 31'h1199AB01;
  localparam logic [30:0] X2_COLUMN_2 = 31'h53BBCF03;
  localparam logic [30:0] X2_COLUMN_30 = 31'h38444C80;

  logic [30:0] x1;
  logic [30:0] x2;
  logic [27:0] pending;
  logic [2:0]  low_bits;
  logic [4:0]  count;

  // One LFSR step of each register
  function automatic logic [30:0] x1_step(input logic [30:0] state);
    return {state[0] ^ state[3], state[30:1]};
  endfunction

  function automatic logic [30:0] x2_step(input logic [30:0] state);
    return {state[0] ^ state[1] ^ state[2] ^ state[3], state[30:1]};
  endfunction

  // Four steps at once
  function automatic logic [30:0] x1_step4(input logic [30:0] state);
    return x1_step(x1_step(x1_step(x1_step(state))));
  endfunction

  function automatic logic [30:0] x2_step4(input logic [30:0] state);
    return x2_step(x2_step(x2_step(x2_step(state))));
  endfunction

  function automatic logic [30:0] x1_step16(input logic [30:0] state);
    return x1_step4(x1_step4(x1_step4(x1_step4(state))));
  endfunction

  function automatic logic [30:0] x2_step16(input logic [30:0] state);
    return x2_step4(x2_step4(x2_step4(x2_step4(state))));
  endfunction

  // Horner term of the next c_init bit
  logic [30:0] x2_term;
  logic [30:0] x2_low;

  assign x2_term = x2_step(x2) ^ (pending[0] ? X2_COLUMN_30 : 31'd0);

  assign x2_low = (low_bits[0] ? X2_COLUMN_0 : 31'd0)
                ^ (low_bits[1] ? X2_COLUMN_1 : 31'd0)
                ^ (low_bits[2] ? X2_COLUMN_2 : 31'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
      pending <= '0;
      low_bits <= '0;
      count <= '0;
      busy <= 1'b0;
    end else if (jump) begin
      x1 <= X1_START;
      x2 <= '0;
      pending <= c_init[30:3];
      low_bits <= c_init[2:0];
      count <= 5'd0;
      busy <= 1'b1;
    end else if (busy) begin
      pending <= {1'b0, pending[27:1]};
      count <= count + 5'd1;
      if (count == 5'd27) begin
        x2 <= x2_term ^ x2_low;
        busy <= 1'b0;
      end else begin
        x2 <= x2_term;
      end
    end else if (advance_long) begin
      x1 <= x1_step16(x1);
      x2 <= x2_step16(x2);
    end else if (advance) begin
      x1 <= x1_step4(x1);
      x2 <= x2_step4(x2);
    end
  end

  assign bits = x1[3:0] ^ x2[3:0];

endmodule
