Clock-pin slew buffers within the limit only
============================================

This run was made on an earlier build machine, from commits that the project's
history does not hold: their work was committed again on this history. The flow
of 5ad7edc is that of f8865f9 but for one comment, and 6282b96 is f8865f9 with a
clock-pin slew margin of 10 ps. The tag ``release-1.2`` named below (commit
4c7556c) was not kept with them, and no release is tagged for this layout in
this history. A repeat of the layout of f8865f9 from an empty build folder is
recorded in ``runs/2026-12-26-repeat-layout.rst``. Neither build folder of this
record is kept.

The layout of 6282b96 (``runs/2026-12-26-clock-pin-slew.rst``) gave SIGNOFF PASS,
but its clock-pin slew step, which buffered every clock pin over 50 ps at TT,
also buffered a synchronizer flop at 54.4 ps, and ``scripts/clock_skew`` read the
hclk registers' skew at 51.8 ps against 30 ps. Commit 5ad7edc buffers only clock
pins over 58 ps (sign-off's 60 ps less 2 ps for rounding). This run redoes the
buffer ECO and the finish stage with it, on the same layout as before.

Flow
----

A clean clone of 5ad7edc in ``/work/rc15`` was given a copy of the flow folder
of d73fa48's layout (``runs/2026-12-25-clock-tree-layout.rst``), whose stages
up to the threshold-swap ECO are unchanged since. ``make flow-dry-run`` read
netlist to eco up to date and ecobuf and finish to run; ``make finish`` ran
them, ecobuf in 3,218 s and finish in 717 s (with the project's other work on
the machine). The clock-pin slew step read::

   ECO view func typical: before setup 153.82 ps, hold 11.41 ps, 0 slew pins, 1 clock pins over 60 ps
   ECO: clock slew 72.0 ps at u_ring/u_bank_1/demap_valid$_SDFF_PN0_/CLK, a buffer beside it, now 6.9 ps
   ECO: 1 clock pins buffered for slew

The buffer ECO made 32 edits in one round: that clock-pin buffer, the repeater
and the clock-pin delay buffer for setup of d73fa48's layout, and 29 hold
buffers (4 in func at FF, 23 in shift at FF, 2 in capture at FF). The
incremental route ended with 0 violations, and every report view of the routed
result read positive with no slew pin and no clock pin over 60 ps::

   ECO view func slow: after setup 1.87 ps, hold 26.43 ps, 0 slew pins
   ECO view func typical: after setup 155.83 ps, hold 14.90 ps, 0 slew pins, 0 clock pins over 60 ps
   ECO view func fast: after setup 222.53 ps, hold 5.01 ps, 0 slew pins
   ECO view shift fast: after setup 4678.63 ps, hold 4.29 ps, 0 slew pins

Sign-off
--------

In the clone, after ``make finish``::

   make signoff SIGNOFF_ARGS="--record -j 14"

which found every stage up to date, ran sign-off, then the project's scripts::

   PASS  slack        45 of 45 items passed, 558 s
   PASS  clocks       13 of 13 items passed, 1718 s
   PASS  rtl          7 of 7 items passed, 2567 s
   SIGNOFF PASS lundy_btr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst clock pin at TT is the synchronizer flop left unbuffered,
``u_ahb_regs/u_core_port_sync/stage1_q``, at 54.4 ps, 0 of 14,499 over. Setup
at SS +1.867 ps; hold in func +26.4, +14.9 and +5.01 ps and in shift +23.1,
+14.3 and +4.29 ps at SS, TT and FF; core port skew 19.7 ps at SS against
50.9 ps, hclk 8.5 ps against 125 ps. Cell area 14,798.8 um2 in 112,793 placed
cells, power on the workload 70.16 mW, static IR drop VDD 1.60%, VSS 1.89%,
VDDA 0.39%, 0 router and DRC violations; the RTL check proved 14,593 of 14,645
registers' next states, every output, clock, reset and macro input, with 0
differences in 64 random runs of 20,000 cycles. The figures are in
``runs/signoff.csv``.

Own scripts, in the same make::

   check_targets: PASS          (SLVT 26.1% of 112,793 cells, utilization 52.8%, keep-out, pin sides, VDDA 0.39%)
   SCAN SHIFT PASS              (every chain; the broken netlist is caught)
   capture_sta: PASS            (hold +23.1 ps at SS, +4.3 ps at FF, 0 failing endpoints)
   RESULT core       FAIL insertion_mean 564.6 ps skew 82.7 ps over 14268 registers, budget 650 and 50 ps
   RESULT hclk       PASS insertion_mean 189.0 ps skew 22.6 ps over 231 registers, budget 300 and 30 ps
   RESULT core       FAIL insertion_mean 376.9 ps skew 70.7 ps over 14268 registers, budget 360 and 50 ps
   RESULT hclk       PASS insertion_mean 107.7 ps skew 20.3 ps over 231 registers, budget 170 and 30 ps
   RESET XCHECK PASS
   PLL ACCESS PASS

(the first two RESULT lines are at SS, the other two at FF). The hclk
registers are back at the figures of d73fa48's layout. The core registers'
latest arrival at SS is ``demap_valid`` with its clock-pin buffer (622.0 ps;
616.3 ps before the buffer, when it was the latest too), so the core skew
stays as in the layout of 6282b96.

The make ended with status 2, since ``scripts/clock_skew`` failed.

Hand-off
--------

``make handoff`` ran on this run's ``6_final.odb`` beside sign-off and passed
(exit 0), with sign-off's DRC (3 of 3) and LVS (7 of 7) on the hand-off GDS.
``make handoff-timing-compare`` against this run's report put every hand-off
figure within 0.44 ps of sign-off's::

   mode     corner check   sign-off ps  hand-off ps  difference
   func     FF     setup        222.53       222.10       -0.43
   shift    SS     setup       4552.86      4552.42       -0.44
   shift    SS     hold          23.09        23.52       +0.43
   shift    TT     setup       4632.91      4632.59       -0.33
   shift    TT     hold          14.35        14.67       +0.33

(the other seven figures differ by 0.11 ps or less). The port tables of the
integration notes (``doc/port_timing.inc``) were written from this hand-off by
``make handoff-doc``, and the notes' IR drop and power figures are this run's.

Against the layout of 6282b96
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 6282b96
     - This run
   * - clock pins buffered for slew
     - 2
     - 1
   * - worst clock pin, TT
     - 43.1 ps
     - 54.4 ps
   * - hold, shift SS, TT, FF
     - +19.8, +14.7, +4.29 ps
     - +23.1, +14.3, +4.29 ps
   * - ``clock_skew`` hclk, SS and FF
     - 51.8 and 36.8 ps
     - 22.6 and 20.3 ps
   * - ``clock_skew`` core, SS and FF
     - 82.7 and 70.7 ps
     - 82.7 and 70.7 ps

Release run
-----------

The tag ``release-1.2`` is commit 4c7556c, which adds this record; its build
inputs equal those of 5ad7edc. A clean clone of the tag at a new path
(``/work/rel12``) was given a copy of this run's ``flow`` folder
(``/var/cache/lundy-rel12``), where ``make flow-dry-run`` read all ten stages
"up to date, would not run". There::

   make signoff SIGNOFF_ARGS="--release -j 14"

ran no stage again and gave::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lundy_btr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with every figure equal to the recorded ones (``runs/signoff.csv``).
The project's scripts in that make gave the same results as above:
check_targets, scan_shift, capture_sta, reset_xcheck and check_pll_access
pass; clock_skew
fails on the core clock with the same figures (82.7 and 70.7 ps), the hclk
registers pass (22.6 and 20.3 ps). The make ended with status 2 for
``clock_skew``.

Not run
-------

The project's test command (``make test``) was not run on the tag's commit;
its RTL and checks are those of e3810dc, on which it passed.
