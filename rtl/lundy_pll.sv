// Sample-clock PLL, black box: ports only
(* blackbox *)
module lundy_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [2:0] div_ref,
  input  logic [8:0] div_fb,
  output logic       clk_out,
  output logic       lock
);
endmodule
