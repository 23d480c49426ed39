// Mantissas of one antenna's four REs at a given exponent
module btr_ingress_mantissa (
  input  logic [95:0] values,
  input  logic [2:0]  exponent,
  output logic [63:0] mantissas
);

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      case (exponent)
        3'd0: mantissas[8*v +: 8] = values[12*v +: 8];
        3'd1: mantissas[8*v +: 8] = values[12*v+1 +: 8];
        3'd2: mantissas[8*v +: 8] = values[12*v+2 +: 8];
        3'd3: mantissas[8*v +: 8] = values[12*v+3 +: 8];
        default: mantissas[8*v +: 8] = values[12*v+4 +: 8];
      endcase
    end
  end

endmodule
