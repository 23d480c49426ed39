// Kit scan flop of any drive, with a clock-to-output delay
`timescale 1ns/1ps

// The kit's models have no delays, so a flop behind a longer clock path (clock gate, mux, tree buffers)
// would capture its neighbour's new value on the same edge. A small delay on QN puts every capture
// ahead of every change, as in silicon.
module scan_flop #(
  parameter int DRIVE = 1
) (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output wire QN
);

  wire cell_qn;

  case (DRIVE)
    1: begin : g_x1
      SDFHx1_ASAP7_75t_R u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(cell_qn));
    end
    2: begin : g_x2
      SDFHx2_ASAP7_75t_R u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(cell_qn));
    end
    3: begin : g_x3
      SDFHx3_ASAP7_75t_R u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(cell_qn));
    end
    default: begin : g_x4
      SDFHx4_ASAP7_75t_R u_cell (.CLK(CLK), .D(D), .SE(SE), .SI(SI), .QN(cell_qn));
    end
  endcase

  assign #0.02 QN = cell_qn;

endmodule
