// Behavioural models of the ASAP7 kit cells instantiated in the RTL, for our own simulations only

// Integrated clock gate, latch transparent while CLK is low
module ICGx1_ASAP7_75t_L (
  input  logic ENA,
  input  logic SE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Flip-flop with asynchronous set and reset, inverted output only.
// SETN low gives QN = 0 and wins over RESETN, as in the Liberty view. Our design drives only one of the two.
module DFFASRHQNx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  output logic QN
);

  logic state_qn;

  always_ff @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) begin
      state_qn <= 1'b0;
    end else if (!RESETN) begin
      state_qn <= 1'b1;
    end else begin
      state_qn <= ~D;
    end
  end

  assign QN = state_qn;

endmodule
