// The PLL alone, with its input pins on ports, for the pin-access check
module top (
  input p_ref_clk,
  input p_reset
);
  lundy_pll u_pll (
    .ref_clk (p_ref_clk),
    .reset   (p_reset)
  );
endmodule
