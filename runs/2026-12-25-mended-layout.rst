Layout of the mended RTL
========================

The RTL of the port and crossing mends (``runs/2026-12-25-port-mends.rst``) was
laid out once from an empty build folder, in a clean clone of commit 60625c0
(``/work/rc12``, build folder ``/var/cache/lundy-rc12``)::

   make finish
   make signoff SIGNOFF_ARGS="--record -j 14"

Between the two the clone took the later commits up to cc6789a, which change
documents, testbench notes and the pending list only. ``make flow-dry-run`` then
ran no stage, so the ``make signoff`` ran sign-off and the project's scripts on
the database that ``make finish`` wrote. The result misses setup at SS in the
functional mode, so the design is not signed off.

Two earlier starts were stopped
-------------------------------

The first start, from commit 0124b62, was stopped in placement, since the review
of the mends had changed the register file (b36cdf9). The second, from b36cdf9,
was stopped after placement, which read::

   worst slack max -166.91
   tns max -31681.37
   Startpoint: u_ring/u_read_port/read_pointer[0]$_SDFFE_PN0P_
   Endpoint: u_ring/u_read_port/req_ready$_SDFF_PN0_

The path ran from a read port's queue pointer through the decode of the slots
that queued reads hold, the ingress hold of a burst's first write, the bank
arbiter and back into the port's request ready. Commit 60625c0 registers the
busy slots in each port. Placement of 60625c0 then read -27.2 ps and -1.64 ns
with ideal clocks.

Flow
----

.. list-table:: Stage times (s), against the release 1.1 run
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
     - total
   * - release 1.1
     - 245
     - 25
     - 153
     - 813
     - 890
     - 910
     - 3,806
     - 1,021
     - 2,985
     - 606
     - 3 h 11 min
   * - this run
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
     - 3 h 53 min

The clock-tree stage took off 743 dummy loads, sized 829 leaf buffers (362.6 um2
before, 105.7 um2 after), put 13 delay buffers on the hclk mux's test leg, and
inserted 2,076 + 680 + 284 hold buffers in the functional, shift and capture
repairs; setup after its repair read +0.38 ps. Global route then found 1,004
hold violations (-96.4 ps, on scan inputs such as
``u_demap/u_datapath/u_sequencer/u_requests/entries[10]/SI``) and inserted 1,634
hold buffers, which took most of its 2,967 s. Its setup repair ended at -22.4 ps
with 51 endpoints below 0, and after the hold buffers the stage's report read::

   wns max -44.20
   tns max -2296.47
   Startpoint: u_ingress/ing_carrier[0]$_DFFE_PP_
   Endpoint: u_ring/u_read_port/entry_bank[3]$_DFFE_PP_

Release 1.1 read -0.50 ps at global route. The cause of the many hold misses
at global route was not traced. The router ended with 0 violations (36,231 after
the first iteration). The swap ECO made 65 threshold swaps; on setup it went
from -61.96 to -44.42 ps and left 85 endpoints below 0, every one a queue entry
of the ring's read port::

   ECO view func slow: before setup -61.96 ps, hold 21.66 ps
   ECO: 59 swaps for setup, 85 endpoints still below 0: {u_ring/u_read_port/entry_bank[3]$_DFFE_PP_/D} ...
   ECO view func slow: after setup -44.42 ps, hold 21.66 ps

The buffer ECO mended the hold misses in one round of 43 edits, after which
every hold view read positive (shift at FF +5.23 ps).

The path that misses
--------------------

From the ingress transfer register (``ing_carrier``) the path runs through the
ring's write decision for the cycle (the beat's slot, the first-beat hold and the
even or odd bank of the beat and of the exponent word), the bank arbiter, which
grants the read port's head only if no write takes its bank, and the read port's
head load, which decides whether the looked-up request goes to the head or into
the queue, to the queue entries' load enable. That is about 960 ps of logic and
wire in a period of 1,017 ps. The even and odd write buses made the write
decision deeper than release 1.1's. Two mends are open for the next layout: the
write commands registered before the arbiter, with the write data a cycle later
to match, or the read port's request always entering the queue so that no
entry's enable depends on the grant, at one more cycle of read latency (7 of
the 7 allowed).

Sign-off
--------

::

   SIGNOFF FAIL lundy_btr (not signed off): 26 passed; failed: slack, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  slack        44 of 45 items passed
     fail setup/func/SS: -0.04424 ns (at least 0), u_ingress/ing_carrier[0]$_DFFE_PP_/QN to u_ring/u_read_port/entry_bank[3]$_DFFE_PP_/D; 85 of 31685 endpoints miss, by 1.769 ns in all
   FAIL  clocks       8 of 13 items passed
     fail port_skew/func/SS/core: 0.11762 ns (at most 0.050863), u_ingress/port_data[67]$_DFF_P_/CLK at 0.4147, mean 0.5323; 1 of 425 port registers over
     fail slew/func/TT: 65.535 ps (at most 60), u_demap/u_datapath/u_sequencer/plan_quadruplet[62]$_DFFE_PP_/CLK; 2 of 14499 pins over

The port skew fails at TT (93.3 ps) and FF (78.8 ps) too, on the same register,
and the slew in shift as in func. Every other check passed: lock, size,
placement, structure, design, bench, crossings (16 of 16), equiv, coverage,
grid, lvs, electrical, parasitics, corners, power, macros, gatesim,
exceptions, constrained, sdc, ir, routing, drc, mutants, rtl and goals.

.. list-table:: Against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1
     - This run
   * - setup, func SS
     - +6.60 ps
     - -44.2 ps
   * - hold, func SS, TT, FF
     - +17.0, +13.1, +6.56 ps
     - +25.5, +15.8, +4.70 ps
   * - hold, shift SS, TT, FF
     - +6.12, +9.85, +5.18 ps
     - +22.7, +15.8, +5.31 ps
   * - cell area
     - 14,603.9 um2
     - 14,826 um2
   * - power on the workload at SS
     - 68.7 mW
     - 69.9 mW
   * - static IR, VDD, VSS, VDDA
     - 1.15, 1.46, 0.39%
     - 1.25, 1.85, 0.39%
   * - cells after synthesis
     - 113,723
     - 113,230
   * - excepted endpoints (sign-off's count)
     - not compared
     - 6,198 in 22 exceptions

The run recorded its figures in ``runs/signoff.csv``. Where a figure rests on
the typical-only SRAM views or the macro powers it is an estimate, as in
release 1.1.

Own scripts
-----------

Run by the same ``make signoff`` on the final database::

   check_targets: PASS          (SLVT 25.3% of 113,571 cells, utilization 52.8%, keep-out and pin sides clean)
   SCAN SHIFT PASS              (every chain; the two broken cases fail)
   capture_sta: PASS            (hold +22.7 ps at SS, +5.3 ps at FF, 0 endpoints below 0)
   RESULT core       FAIL insertion_mean 571.2 ps skew 247.1 ps over 14268 registers, budget 650 and 50 ps
   RESULT core       FAIL insertion_mean 382.9 ps skew 196.0 ps over 14268 registers, budget 360 and 50 ps
   RESET XCHECK PASS
   PLL ACCESS PASS              (design 0 violations; the narrow-gap and narrow-lane cases fail as they must)

``clock_skew`` fails at both corners, where release 1.1 read 45.5 and 37.6 ps.
Its latency table shows the ungated root branch's 5,582 registers spread over
123.5 ps (442.6 to 566.2 ps at SS) and the demapper's gated branch at 617.1 to
689.7 ps. The tree stage's balance had aimed the earliest registers at 429.4 ps
against a latest of 545.0 ps on the placement estimate, so a group of registers
was already early before routing; which ones, and why the balance did not delay
them, was not traced. The early port register ``u_ingress/port_data[67]`` and
the hold buffers at global route are likely effects of the same spread. The make
ended with an error, from sign-off and ``clock_skew``.

Not run
-------

``make handoff`` was not run on this database, so the integration notes and the
port tables still give release 1.1's views. No release run was made.
