// Behavioural model of the sample-clock PLL, for simulation only
`timescale 1ns/1ps

module lundy_pll (
  input  logic       ref_clk,
  input  logic       reset,
  input  logic [2:0] div_ref,
  input  logic [8:0] div_fb,
  output logic       clk_out,
  output logic       lock
);

  // Reference cycles from the fall of reset to lock
  localparam int LOCK_CYCLES = 8;

  realtime last_ref_edge;
  realtime ref_period;
  realtime half_period;
  realtime next_edge;
  int      ref_cycles;
  // lock feeds both the asynchronous reset flops and a synchronizer, as intended
  /* verilator lint_off SYNCASYNCNET */
  logic    locked;
  /* verilator lint_on SYNCASYNCNET */
  logic    clock_q;

  initial begin
    last_ref_edge = 0.0;
    ref_period = 0.0;
    ref_cycles = 0;
    locked = 1'b0;
    clock_q = 1'b0;
  end

  // Reference period and lock counter
  initial forever begin
    @(posedge ref_clk);
    if (last_ref_edge > 0.0) begin
      ref_period = $realtime - last_ref_edge;
    end
    last_ref_edge = $realtime;
    if (reset !== 1'b0) begin
      ref_cycles = 0;
    end else if (ref_cycles < LOCK_CYCLES) begin
      ref_cycles = ref_cycles + 1;
    end
    if (reset === 1'b0 && ref_cycles == LOCK_CYCLES && ref_period > 0.0 && !locked) begin
      half_period = ref_period * div_ref / div_fb / 2.0;
      next_edge = $realtime + half_period;
      locked = 1'b1;
    end
  end

  // Reset, or an unknown reset, drops lock and stops the clock at once
  initial forever begin
    @(reset);
    if (reset !== 1'b0) begin
      locked = 1'b0;
      clock_q = 1'b0;
      ref_cycles = 0;
    end
  end

  // Output edges are placed on an absolute grid, so rounding to the time precision does not accumulate
  initial forever begin
    wait (locked);
    /* verilator lint_off ZERODLY */
    #(next_edge - $realtime);
    /* verilator lint_on ZERODLY */
    if (locked) begin
      clock_q = ~clock_q;
      next_edge = next_edge + half_period;
    end
  end

  assign clk_out = locked & clock_q;
  // Lock starts high for 10 ps, so that its fall at power-up reaches simulators that model the
  // asynchronous clear of the reset synchronizer on an edge
  logic power_on = 1'b1;

  initial #0.01 power_on = 1'b0;

  assign lock = locked | power_on;

endmodule
