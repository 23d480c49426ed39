// Block exponent of one antenna's four REs
module btr_ingress_exponent (
  input  logic [95:0] values,
  output logic [2:0]  exponent
);

  // Fit test per shift: the bits above the mantissa repeat the sign
  logic [3:0] fits;

  always_comb begin
    fits = 4'b1111;
    for (int v = 0; v < 8; v++) begin
      if (values[12*v+7 +: 5] != 5'b00000 && values[12*v+7 +: 5] != 5'b11111) begin
        fits[0] = 1'b0;
      end
      if (values[12*v+8 +: 4] != 4'b0000 && values[12*v+8 +: 4] != 4'b1111) begin
        fits[1] = 1'b0;
      end
      if (values[12*v+9 +: 3] != 3'b000 && values[12*v+9 +: 3] != 3'b111) begin
        fits[2] = 1'b0;
      end
      if (values[12*v+10 +: 2] != 2'b00 && values[12*v+10 +: 2] != 2'b11) begin
        fits[3] = 1'b0;
      end
    end
  end

  // Smallest shift that fits
  always_comb begin
    if (fits[0]) begin
      exponent = 3'd0;
    end else if (fits[1]) begin
      exponent = 3'd1;
    end else if (fits[2]) begin
      exponent = 3'd2;
    end else if (fits[3]) begin
      exponent = 3'd3;
    end else begin
      exponent = 3'd4;
    end
  end

endmodule
