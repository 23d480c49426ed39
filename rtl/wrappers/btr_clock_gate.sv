// Clock gate on the kit's integrated cell
module btr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_enable,
  input  logic rst_n,
  output logic gated_clk
);

  // Open during reset so that gated registers see the reset edges
  logic cell_enable;

  assign cell_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_cell (
    .ENA  (cell_enable),
    .SE   (scan_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
