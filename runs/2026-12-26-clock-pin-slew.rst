Clock-pin slew buffers on the mended layout
===========================================

This run was made on an earlier build machine, from commits that the project's
history does not hold: their work was committed again on this history. The flow
of 6282b96 is that of f8865f9 with a clock-pin slew margin of 10 ps instead of
2 ps; the flow of 5ad7edc (``runs/2026-12-26-clock-pin-slew-2.rst``) is that of
f8865f9 but for one comment. Neither build folder is kept.

The layout of the mended RTL at d73fa48 (``runs/2026-12-25-clock-tree-layout.rst``)
passed every sign-off check but clocks, which failed on one clock pin:
``u_ring/u_bank_1/demap_valid`` had 72.0 ps of slew at TT against 60 ps. This run
adds a clock-pin slew step to the buffer ECO and redoes the buffer ECO and the
finish stage on that layout; every stage before them is the same.

Cause
-----

On the routed database of d73fa48 with sign-off's TT parasitics, the leaf
``clkbuf_leaf_110_net734_regs`` (BUFx6f at 91.2, 178.5 um) drove 14 register
clock pins. Thirteen stand within 5 um of it and had 31.7 to 32.4 ps; the
fourteenth, ``demap_valid``, stands at 67.0, 194.4 um and had
72.0 ps, with the driver's output at 31.6 ps. The wire to the far register
degrades the edge by some 40 ps, so a larger leaf buffer would not bring it
under 60 ps. A BUFx2 beside the register (timed with the new net's pin loads
only) brought its pin to 6.9 ps at TT and moved its clock arrival by +4.6 ps
at SS, -3.5 ps at TT and -8.2 ps at FF on that database. The paths to and from
it kept at least 41 ps of hold and 370 ps of setup at every corner.

Change
------

Commit 6282b96: the buffer ECO (``flow/eco_buffers.tcl``) runs a first view,
func at the typical corner, whose new ``clock_slew`` step puts a BUFx2 (LVT)
beside each register or clock gate whose clock pin is over 50 ps at TT, 10 ps
within sign-off's limit. Every report view at the typical corner counts the
clock pins over 60 ps, and a round with any is not clean. On the database of
d73fa48 the step read, before its edits::

   ECO view func typical: before setup 153.82 ps, hold 11.41 ps, 0 slew pins, 1 clock pins over 60 ps
   ECO: clock slew 54.4 ps at u_ahb_regs/u_core_port_sync/stage1_q$_SDFF_PN0_/CLK, a buffer beside it, now 6.4 ps
   ECO: clock slew 72.0 ps at u_ring/u_bank_1/demap_valid$_SDFF_PN0_/CLK, a buffer beside it, now 6.9 ps
   ECO: 2 clock pins buffered for slew

Flow
----

A clean clone of 6282b96 in ``/work/rc14`` was given a copy of the build folder
of d73fa48's layout. ``make flow-dry-run`` read netlist to eco up to date and
ecobuf and finish to run, and ``make finish`` ran those two: ecobuf in 2,875 s
(d73fa48: 2,535 s) and finish in 636 s (517 s). The buffer ECO made 33 edits in
one round: the two clock-pin buffers, the repeater and the clock-pin delay
buffer for setup as in d73fa48's layout, and 29 hold buffers. The incremental
route ended with 0 violations, and every report view of the routed result read
positive with no slew pin and no clock pin over 60 ps::

   ECO view func slow: after setup 1.87 ps, hold 26.43 ps, 0 slew pins
   ECO view func typical: after setup 155.83 ps, hold 14.90 ps, 0 slew pins, 0 clock pins over 60 ps
   ECO view func fast: after setup 222.53 ps, hold 5.01 ps, 0 slew pins
   ECO view shift fast: after setup 4678.63 ps, hold 4.29 ps, 0 slew pins

Sign-off
--------

In the clone, after ``make finish``::

   make signoff SIGNOFF_ARGS="--record -j 14"

which found every stage up to date, ran sign-off, then the project's scripts::

   PASS  slack        45 of 45 items passed, 518 s
   PASS  clocks       13 of 13 items passed, 1578 s
   SIGNOFF PASS lundy_btr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst clock pin at TT is now 43.1 ps
(``u_demap/u_datapath/u_response/u_tags/entries[53]``), 0 of 14,499 over.
Setup at SS +1.867 ps; hold in func +26.4, +14.9 and +5.01 ps and in shift
+19.8, +14.7 and +4.29 ps at SS, TT and FF; core port skew 19.7 ps at SS
against 50.9 ps. Cell area 14,798.9 um2, power on the workload 70.16 mW, static
IR drop VDD 1.60%, VSS 1.89%, VDDA 0.39%, 0 router and DRC violations. The
figures are in ``runs/signoff.csv``.

Own scripts, in the same make::

   check_targets: PASS          (SLVT 26.1% of 112,794 cells, keep-out, pin sides, VDDA 0.39%)
   SCAN SHIFT PASS              (every chain; the broken netlist is caught on chains 2 and 15)
   capture_sta: PASS            (hold +19.8 ps at SS, +4.3 ps at FF, 0 failing endpoints)
   RESULT core       FAIL insertion_mean 564.6 ps skew 82.7 ps over 14268 registers, budget 650 and 50 ps
   RESULT hclk       FAIL insertion_mean 189.1 ps skew 51.8 ps over 231 registers, budget 300 and 30 ps
   RESULT core       FAIL insertion_mean 376.9 ps skew 70.7 ps over 14268 registers, budget 360 and 50 ps
   RESULT hclk       FAIL insertion_mean 107.7 ps skew 36.8 ps over 231 registers, budget 170 and 30 ps
   RESET XCHECK PASS
   PLL ACCESS PASS

(the first two RESULT lines are at SS, the other two at FF). The make ended
with status 2, since ``scripts/clock_skew`` failed.

Finding: the hclk skew
----------------------

``scripts/clock_skew`` passed the hclk registers on d73fa48's layout (22.6 ps at
SS, 20.3 ps at FF) and fails them here. The latest hclk register is
``u_ahb_regs/u_core_port_sync/stage1_q``, a synchronizer flop that stands at
248.7, 6.8 um, 126 um from its leaf buffer (a BUFx24 at 122.3, 4.6 um) among the
core logic. It had 54.4 ps of clock slew at TT, within sign-off's limit, and
the step's 10 ps margin gave it a buffer: its arrival at SS went from 202.2 ps
to 231.3 ps. The core registers' latest arrival at SS is ``demap_valid`` (616.3
ps before, 622.0 ps after its buffer), so the core skew rose from 77.0 to
82.7 ps at SS and fell from 74.6 to 70.7 ps at FF.

Commit 5ad7edc therefore buffers only clock pins over 58 ps (the limit less
2 ps for rounding): a buffer costs its delay in the skew, a net that no edit
touches keeps its extraction, and a pin that the routed edits push over is
mended by the next round. That change is laid out in a run of its own.

Not run
-------

No release run was made on this database.
