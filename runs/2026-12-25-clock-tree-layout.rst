Layout with the read-port and clock-tree mends
==============================================

The layout of 60625c0 (``runs/2026-12-25-mended-layout.rst``) missed setup at SS
on the ring read port's queue entries and failed the clocks check. This run lays
the design out again with two changes:

- RTL, commit 1063f99: the read port writes its queue entries for every
  looked-up request and picks the head's source without the grant, so the
  ingress write decision and the bank arbitration no longer reach the entry
  enables. ``make bench`` (12 of 12) and the ring unit bench pass on it.
- Clock tree, commits e3810dc, 847e220 and 213312b: the top-level clock gates
  take their clock from BUFx24 feed buffers beside the root buffer (one every
  60 um on the way), the leaf sizes and the latency balance read a global route
  of the placed design instead of the placement estimate, and a sink on a tree
  cell that also drives tree cells takes its own delay buffers. The tree stage's
  repair after the balance still reads the placement estimate.

Why the clock tree changed
--------------------------

On the routed database of 60625c0 with sign-off's SS parasitics, the demapper
register ``u_demap/u_datapath/u_sequencer/state[3]`` read 654.8 ps of clock
arrival, where the placement estimate of the tree stage's database read
517.5 ps. Most of the difference lay on three nets of the tree
builder's small tree for the clock gates: the root buffer's net to that tree's
first buffer (routed 143.2 um, where the cells stand about 77 um apart), that
buffer's net (70.2 um) and the net to the demapper's gate (242.6 um, which also
feeds the first engine's gate and two delay buffers). The demapper's gate stands 29 um from the root buffer. A
global route of the same placed database read the gated branches apart in the
order that sign-off read them (demapper 671.5 ps mean at SS, the others 592.3 to
626.2 ps), while the placement estimate read the gated branches' means all
between 518.0 and 524.6 ps.

The port register ``u_ingress/port_data[67]``, 117.6 ps ahead of the port mean
at sign-off, hung directly on ``clkbuf_5_31__f_net734_regs``, a tree cell that
also drove six delayed leaf buffers; the balance could not delay that cell, and
the register's own arrival stayed at 423.4 ps on the estimate against a target
of 546.0 ps.

Starts of this run
------------------

The run is a clean clone of 1063f99 in ``/work/rc13`` with the build folder
``/var/cache/lundy-rc13``, ``make finish``. The clock-tree commits were pulled
into the clone before the tree stage ran; the stages before it (netlist to
place) did not change. Three starts of the tree stage were stopped or failed:

- the first ran the old tree scripts, and was stopped in global route once the
  new scripts were ready (its tree-stage repair ended at +0.85 ps of setup on
  the placement estimate);
- the second failed when the repair after the balance ran inside the global
  router's incremental mode (EST-0104, inconsistent parasitics state);
- the third failed the same way with the repair after the incremental mode.

The fourth (213312b) repairs on the placement estimate and completed. Before
them, a trial of the new tree stage on a copy of the placed database (its own
build folder, 6 threads) first stopped on a routing-layer variable that the
tree stage's environment lacks, and was then stopped in its repair, which read
-128.9 ps of setup at the demapper's ``op_y`` registers on the placement
estimate. The buffer-ECO commit d73fa48 was pulled into the clone while the
threshold-swap ECO ran, before the buffer ECO stage started.

Flow
----

.. list-table:: Stage times (s), against the layout of 60625c0
   :header-rows: 1

   * - Stage
     - netlist
     - synth
     - floorplan
     - place
     - cts
     - grt
     - route
     - eco
     - ecobuf
     - finish
   * - 60625c0
     - 229
     - 26
     - 133
     - 771
     - 820
     - 2,967
     - 3,802
     - 1,210
     - 3,245
     - 779
   * - this run
     - 352
     - 37
     - 193
     - 1,072
     - 1,348
     - 1,604
     - 3,481
     - 1,067
     - 2,535
     - 517

The netlist to place stages ran beside other work on the machine (the project's
``make test`` and analysis sessions), so their times are not comparable.

The tree stage took off 750 dummy loads and sized 832 leaf buffers on the
placement estimate (363.9 um2 before, 106.2 um2 after). On the global route 221,
113 and 111 leaves were still over 45 ps in the three passes and took the next
size; the leaves left over the limit after the third pass were not listed. The
gate feeds::

   Clock balance: gate u_blind/u_engine_clock_gate_0/u_cell fed from the root over 2 buffers, 86 um
   Clock balance: gate u_blind/u_engine_clock_gate_1/u_cell fed from the root over 4 buffers, 201 um
   Clock balance: gate clone_1_u_blind\/u_engine_clock_gate_1\/u_cell fed from the root over 3 buffers, 169 um
   Clock balance: gate u_demap/u_clock_gate/u_cell fed from the root over 1 buffers, 34 um
   Clock balance: gate u_detect/u_clock_gate/u_cell fed from the root over 1 buffers, 44 um
   Clock balance: 11 feed buffers, 3 buffers of the gate tree taken off

The balance on the global route, registers' aimed arrival in ps::

   before:   SS min 400.0, p5 456.5, mean 517.9, p95 563.3, max 588.0; FF min 228.4, mean 299.3, max 352.1
   round 4:  SS min 554.0, p5 559.0, mean 568.9, p95 577.6, max 583.5; FF min 302.7, mean 321.7, max 349.5

776 delay buffers in four rounds; no sink hung on a mixed tree cell in this
tree. A fresh global route of the tree stage's final database (after its
repair and legalization, in a separate session) read the means of the gated
branches at SS between 561.4 and 593.4 ps, and the demapper's registers from
551.7 to 627.0 ps.

Hold buffers: 1,862 in the tree stage's functional repair, 940 and 259 in the
shift repairs at FF and SS, 1 in capture at FF, and 467 at global route (60625c0:
2,076 + 680 + 284 in the tree stage and 1,634 at global route). The global-route
stage's setup repair ended at +0.17 ps, and its report after the hold buffers
read -10.49 ps (60625c0: -44.20 ps)::

   Startpoint: u_demap/u_datapath/u_engine/op_g[7]$_DFFE_PP_
   Endpoint: u_demap/u_datapath/u_engine/product[28]$_DFFE_PP_

The router ended with 0 violations (36,540 after the first iteration). The swap
ECO made 49 threshold swaps; setup at SS went from -21.21 to -3.10 ps with one
endpoint below 0, ``u_demap/u_datapath/u_engine/product[29]``. The buffer ECO's
new setup rule put one BUFx2 ahead of that register's clock pin (its view then
read +13.38 ps there and +1.85 ps as the worst, with the new nets unextracted).

The buffer ECO made its 31 edits in one round (one repeater for slew, the
clock-pin buffer, 29 hold buffers), and every view of the routed result read
positive: setup at SS +1.87 ps, hold at FF +5.01 ps in func and +4.29 ps in
shift, no slew pin.

Sign-off
--------

Run in the clone on the database of ``make finish``, with ``make flow-dry-run``
reporting every stage up to date at d73fa48::

   signoff run signoff/lundy_btr.toml --record -j 14

The project's scripts ran beside it with the commands of ``make signoff``:
``check_targets``, ``scan_shift``, ``reset_xcheck`` and ``check_pll_access``
from the start, ``capture_sta`` and ``clock_skew`` once sign-off had written its
parasitics, and ``check_targets`` again once its report existed (the first
``check_targets`` could not judge the VDDA drop without it and failed, as it
must)::

   SIGNOFF FAIL lundy_btr (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  clocks       11 of 13 items passed, 1330 s
     fail slew/func/TT: 72.047 ps (at most 60), u_ring/u_bank_1/demap_valid$_SDFF_PN0_/CLK; 1 of 14499 pins over
     fail slew/shift/TT: 72.047 ps (at most 60), u_ring/u_bank_1/demap_valid$_SDFF_PN0_/CLK; 1 of 14499 pins over

Slack passed with 45 of 45 items: setup at SS +1.865 ps (``op_g[7]`` to
``product[27]`` in the demapper's engine), hold in func +26.4, +14.9 and
+5.01 ps and in shift +23.6, +14.9 and +4.29 ps at SS, TT and FF. The port
skew passed at every corner (core 19.7 ps at SS against 50.9 ps, on
``u_ingress/sf_start``; the register of 60625c0's miss no longer stands out).
Every other check passed: lock, placement, size, structure, design, coverage,
bench, equiv, crossings (16 of 16), grid, parasitics, electrical, corners,
lvs, power, constrained, exceptions, sdc, ir, gatesim, macros, routing, drc,
mutants, rtl and goals.

The one pin over the clock slew limit is a register that the placement left
about 40 um from the other 13 sinks of its leaf (``clkbuf_leaf_110_net734_regs``,
a BUFx6f at 91.2, 178.5 um, the register at 67.0, 194.4 um); the leaf's net is
routed on M2 and M3 only (33.5 and 85.1 um). The leaf sizing on the global route
did not flag it, and the buffer ECO has no rule for clock-pin slew, whose 60 ps
limit is sign-off's own. Not mended in this run.

.. list-table:: Against the layout of 60625c0
   :header-rows: 1

   * - Figure
     - 60625c0
     - This run
   * - setup, func SS
     - -44.2 ps
     - +1.87 ps
   * - hold, func SS, TT, FF
     - +25.5, +15.8, +4.70 ps
     - +26.4, +14.9, +5.01 ps
   * - hold, shift SS, TT, FF
     - +22.7, +15.8, +5.31 ps
     - +23.6, +14.9, +4.29 ps
   * - core port skew, SS
     - 117.6 ps
     - 19.7 ps
   * - clock-pin slew, TT
     - 65.5 ps, 2 pins over
     - 72.0 ps, 1 pin over
   * - ``clock_skew`` core, SS and FF
     - 247.1 and 196.0 ps, insertion 571.2 and 382.9 ps
     - 77.0 and 74.6 ps, insertion 564.6 and 376.9 ps
   * - cell area
     - 14,826 um2
     - 14,798.8 um2
   * - power on the workload at SS
     - 69.9 mW
     - 70.17 mW
   * - static IR, VDD, VSS, VDDA
     - 1.25, 1.85, 0.39%
     - 1.60, 1.89, 0.39%
   * - cells after synthesis
     - 113,230
     - 113,067

The run recorded its figures in ``runs/signoff.csv``. Figures resting on the
typical-only SRAM views or the macro powers are estimates, as before.

Own scripts
-----------

::

   check_targets: PASS          (SLVT 26.1% of 112,792 cells, utilization 52.8%, keep-out and pin sides clean, VDDA 0.39%)
   SCAN SHIFT PASS              (every chain; the broken netlist is caught on chains 2 and 15)
   capture_sta: PASS            (hold +23.6 ps at SS, +4.3 ps at FF, 0 failing endpoints)
   RESULT core       FAIL insertion_mean 564.6 ps skew 77.0 ps over 14268 registers, budget 650 and 50 ps
   RESULT core       FAIL insertion_mean 376.9 ps skew 74.6 ps over 14268 registers, budget 360 and 50 ps
   RESULT hclk       PASS (22.6 ps at SS, 20.3 ps at FF)
   RESET XCHECK PASS            (both reset orders; the broken case fails)
   PLL ACCESS PASS              (design 0 violations; the narrow cases fail as they must)

``clock_skew`` still fails the plan's budget, at about a third of 60625c0's
skew; the FF insertion mean is 16.9 ps over 360 ps.

Not run
-------

``make handoff`` was not run on this database. No release run was made. The
make target ``make signoff`` itself was not run: its steps were run one by one
as listed above, to overlap them.

Next
----

Give a clock sink far from its leaf a leaf of its own, or a clock-pin slew rule
in the buffer ECO, then run the buffer ECO, the finish stage and a whole
sign-off again on this layout.
