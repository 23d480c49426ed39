Release 1.0.1 run from an empty build folder
============================================

The run for release 1.0.1 built the block from a clean clone of commit 8759b84
in a new, empty build folder, at a path where no build had run before. Against
release 1.0 that commit changes the flow in two places: the stage stamps no
longer depend on the checkout's path, and the clock-tree stage escapes the names
of the tree builder's clock-gate copy. The run did not sign off. Every stage
through the swap ECO reproduced build 2, but the buffer ECO, which now times the
copied clock gate's branch with its wires, chose other edits and left one hold
miss of 5.0 ps in shift at FF. Release 1.0.1 is therefore not tagged, and the
fix (the buffer ECO in rounds, commit f6482a4) waits for the next whole run.

The run
-------

The command was::

   make signoff SIGNOFF_ARGS="--release --record -j 10"

The flow ran from the empty folder to GDS in one make, 3 h 44 min in all. Sign-off
then refused the two options together ("CI and releases compare figures with the
record; write it in a run of your own"), so no sign-off ran in that make. It was
run again in the same checkout as ``make signoff SIGNOFF_ARGS="--record -j 10"``,
and every flow stage stood as built::

   netlist is up to date
   ...
   ecobuf is up to date
   finish is up to date

.. list-table:: Stage times (``flow/stage.sh`` prints them)
   :header-rows: 1

   * - Stage
     - Seconds
     - Notes
   * - netlist, synth
     - 341, 34
     -
   * - floorplan
     - 210
     -
   * - place
     - 996
     -
   * - cts
     - 1,096
     - the two clock-gate copy names escaped
   * - grt
     - 2,615
     - 802 endpoints repaired for setup, 737 hold buffers, as build 2
   * - route
     - 3,608
     - 0 violations, 35.1 GB peak
   * - eco
     - 1,061
     - 9 threshold swaps
   * - ecobuf
     - 2,883
     - 28 edits, routed with 0 violations
   * - finish
     - 636
     -
   * - sign-off (second make)
     - about 2,900 (longest check ``rtl``, 2,858)
     - ``-j 10``

Against sign-off 6
------------------

Up to the swap ECO the run reproduced build 2. The clock-tree stage's balance and
repair lines equal those of a build of release 1.0's flow to the same stage made
earlier the same day in another folder, and global route repaired the same 802 endpoints with the
same 737 hold buffers as build 2's record. The swap ECO's eight views read the
same figures as before sign-off 5 (func FF hold -9.58 ps, shift TT -18.02 ps,
shift FF -15.83 ps). Release 1.0's record gives 15 swaps where this run's log
counts 9; that count was not checked against a log of release 1.0, since none is
kept.

The buffer ECO differed. Its views read the swap ECO's SPEF, in which the
copied clock gate's output net and its tree now carry their wires, where the old
names were not found and the branch was timed without them. The views chose 28
edits (one repeater, 27 delay buffers) where sign-off 6's database had 45, and
the report of the routed result read::

   ECO view func fast: after setup 241.38 ps, hold 5.33 ps, 0 slew pins
   ECO view shift typical: after setup 4529.31 ps, hold 1.57 ps, 0 slew pins
   ECO view shift fast: after setup 4610.08 ps, hold -5.00 ps, 0 slew pins

The views had left that path at +5.05 ps. It is the ingress input
``re_symbol[2]`` into ``u_ingress/port_symbol[2]``, whose input delay counts from
the register nearest the mean clock arrival (here
``u_blind/u_engine_1/u_trellis/...held_metric[9]``, on engine 1's gated branch).
The routed edits moved which register that is, and its arrival, so a port path
that the views had met missed by 10 ps once routed. Sign-off found the same::

   FAIL  slack        44 of 45 items passed
           fail hold/shift/FF: -0.005001 ns (at least 0), re_symbol[2] to u_ingress/port_symbol[2]$_DFF_P_/D; 1 of 31395 endpoints miss

The verdict was::

   SIGNOFF FAIL lundy_btr (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

In the same make, ``check_targets``, ``scan_shift``, ``reset_xcheck`` and
``check_pll_access`` passed, and ``capture_sta`` failed on the same ingress path
(hold at FF -5.0 ps with sign-off's SPEF). ``clock_skew`` read 54.0 ps at SS and
59.8 ps at FF, with insertion 553.4 and 365.9 ps, as before.

.. list-table:: Against sign-off 6 (``runs/signoff.csv`` and the report's figures)
   :header-rows: 1

   * - Figure
     - Sign-off 6
     - This run
   * - setup, func SS
     - +2.38 ps
     - +2.38 ps
   * - hold, func SS, TT, FF
     - +13.4, +12.0, +5.53 ps
     - +13.2, +11.8, +5.33 ps
   * - hold, shift SS, TT, FF
     - +13.4, +12.0, +4.11 ps
     - +5.04, +1.57, -5.00 ps
   * - power on the workload
     - 124.2 mW
     - 124.2 mW
   * - cell area
     - 15,527.3 um2
     - 15,526.1 um2
   * - wire length
     - 838,620 um
     - 838,610 um
   * - IR drop, worst rail
     - 1.91%
     - 1.91%
   * - DRC, LVS, routing, electrical
     - pass
     - pass

The other figures of ``runs/signoff.csv`` are equal. Each difference follows from
the buffer ECO's other edits (17 fewer delay buffers).

The fix is a second round of the same views on the routed result
(``flow/eco_buffers.tcl``, commit f6482a4), with at most three rounds. Its views,
run on a copy of this run's routed result, list 24 delay buffers, 23 of them for
shift at FF, and predict shift hold at FF of +5.27 ps. Applied and routed on that
copy by the stage's own apply script (0 router violations), the round's reports
read every view without a hold miss or a slew pin::

   ECO view func fast: after setup 241.37 ps, hold 5.42 ps, 0 slew pins
   ECO view shift typical: after setup 4528.18 ps, hold 12.16 ps, 0 slew pins
   ECO view shift fast: after setup 4612.69 ps, hold 5.42 ps, 0 slew pins
   ECO view capture fast: after setup 4612.69 ps, hold 5.42 ps, 0 slew pins

This trial ran outside the stage and was not signed off.

Stamps
------

The ECO stages' stamps no longer hash the checkout's path: ``flow/stage.sh``
takes the project root out of the overrides it hashes. A second clone of the same
commit at another path (``/work/cap-old``, where the run's checkout was
``/work/r101``), linked to the same build folder, redoes no stage. The new dry run
shows it, and a real ``make finish`` there printed ``is up to date`` for all ten
stages in under a second::

   make flow-dry-run
   netlist: up to date, would not run
   ...
   eco: up to date, would not run
   ecobuf: up to date, would not run
   finish: up to date, would not run

A one-character change to the first comment of ``flow/eco_buffers.tcl`` (a full
stop) makes the buffer ECO and the finish run, and one to ``flow/eco.tcl`` makes
all three ECO and finish stages run; the stages before stay up to date::

   eco: up to date, would not run
   ecobuf: would run
   finish: would run

Names of the clock-gate copy
----------------------------

The tree builder copies ``u_blind/u_engine_clock_gate_1/u_cell`` for 47 of its
sinks and names the copy ``clone_1_u_blind/u_engine_clock_gate_1/u_cell`` and
its output net ``clonenet_1_u_blind/engine_clock\[1\]``, with plain slashes. The
database keeps the RTL's hierarchy, so a plain slash means a path through a
module instance. The builder's own buffers escape the slash
(``clkbuf_0_clonenet_1_u_blind\/engine_clock\[1\]``), and ``write_verilog``
writes both forms as the same escaped identifier, but ``write_spef`` writes the
names as they stand, and a SPEF reader then looks for a module instance
``clone_1_u_blind``. The clock-tree stage now escapes the two names right after
the tree is built (``flow/flat_names.tcl``), and the finish stage stops if any
such name is left before it writes the SPEF::

   Flat names: inst clone_1_u_blind/u_engine_clock_gate_1/u_cell renamed clone_1_u_blind\/u_engine_clock_gate_1\/u_cell
   Flat names: net clonenet_1_u_blind/engine_clock\[1\] renamed clonenet_1_u_blind\/engine_clock\[1\]
   Flat names: 2 names escaped

On the clock-tree database, the written netlist is the same with and without the
rename.

Hand-off views
--------------

``make handoff`` ran on this run's database from a checkout of commit 172027b
(the flow of 8759b84 and the ECO rounds, which the database does not use, with
the new hand-off checks) and passed::

   handoff-gds: PASS, written to build/handoff/lundy_btr.gds
   pins matching the database in direction, use, layer and shape: 529 of 529
   handoff-lef-check: PASS on build/handoff/lundy_btr.lef
   SPEF names not found in the netlist: 0
   handoff-spef: PASS
   handoff-lib-check: PASS
   handoff-sdc-check: PASS
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   handoff-gds-decks: PASS

The database read-back of the SPEF (``flow/handoff/spef_check_db.tcl``, added in
b963b3f) was run by hand on the same files and read 0 names not found. With the
two names put back unescaped, in the session's database and the SPEF, it warned
for both (``STA-1650 ... net clonenet_1_u_blind/engine_clock\[1\] not found``),
which is what the earlier trial saw. OpenSTA on the hand-off netlist finds the
old names too, since the netlist writes them as escaped identifiers, so the
integrator reading the netlist did not meet the gap; the flow's own sessions did.
The broken cases fail as they should: the SPEF with one net renamed (1 name not
found in both sessions), the functional SDC with 262 output delays dropped and a
load on a port that does not exist, and the full-box abstract.

*Extraction.* The hand-off SPEF is the flow's final extraction. Its values equal
sign-off's extraction at SS, TT and FF, which are one file: the two differ only
in 1,158 names that sign-off writes with plain slashes under its divider ``|``::

   cmp <(sed -n '14,$p' SS.spef) <(sed -n '14,$p' 6_final.spef | sed 's|\\/|/|g')   # no difference

*Timing on the hand-off views.* ``make handoff-timing-compare`` sets the flow's
SDC, read in the sta sessions of the SDC read-back, against sign-off's figures.
No figure differs by more than 2 ps:

.. list-table:: Worst slack (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup, sign-off
     - Setup, hand-off
     - Hold, sign-off
     - Hold, hand-off
   * - func SS
     - 2.38
     - 2.38
     - 13.21
     - 13.21
   * - func TT
     - 173.16
     - 173.64
     - 11.81
     - 11.81
   * - func FF
     - 241.38
     - 239.63
     - 5.33
     - 3.50
   * - shift SS
     - 4383.51
     - 4384.85
     - 5.04
     - 6.26
   * - shift TT
     - 4529.31
     - 4528.15
     - 1.57
     - 0.31
   * - shift FF
     - 4610.08
     - 4610.54
     - -5.00
     - -4.60

The worst hold paths are the ingress inputs, whose delays count from the
register nearest the mean arrival. A plain sta session counts the SRAM clock pins
in the mean, where sign-off leaves the macros out, so it picks another register:
at func FF sign-off's constraints refer to
``u_ring/u_write/assembly[262]$_SDFFE_PN0P_/CLK`` and the hand-off SDC to
``u_blind/u_engine_0/u_branch/step_sums[193]$_DFFE_PP_/CLK``. In shift, sign-off
holds ``scan_en`` at the port with its own view of the ICG cells, and the
hand-off holds the scan flops' SE pins.

*SDC read-back.* Each per-corner hand-off SDC equals the flow's SDC in the same
kind of session, with no object not found, every clock propagated, and 1
unconstrained endpoint in func and capture (``core_clk_out``) and 6 in shift, the
same as the flow's SDC.

*Models and port tables.* The Liberty models and port tables were rebuilt from
the corrected views. Release 1.0's models are not kept, so the models were not
compared. Against the tables in the integration notes (release 1.0's database),
36 of the figures moved. The latency of ``core_clk_out`` moved by 0.1 ps at most.
The ingress input requirements moved by up to 78.8 ps (hold of ``re_symbol``),
following the buffer ECO's other delay buffers, so this move does not measure the
name fix. The notes keep release 1.0's tables, since this database is not signed
off.

capture_sta's own extraction
----------------------------

The gap between ``scripts/capture_sta``'s own extraction and sign-off's had a
plain cause. ``extract_parasitics`` annotates the database only, and the script
never read the extraction back into the timer, so without ``--spef-ss`` and
``--spef-ff`` it timed the routed block with no wire parasitics at all. On this
run's final database:

.. list-table:: Capture hold, worst over every endpoint
   :header-rows: 1

   * - Parasitics
     - SS
     - FF
   * - own extraction, as before (commit 8759b84)
     - -58.6 ps, 132 endpoints below 0
     - -43.3 ps, 314 endpoints
   * - own extraction, written and read back (commit 172027b)
     - +5.0 ps
     - -5.0 ps, 1 endpoint (the ingress miss)
   * - sign-off's SPEF, as ``make signoff`` gives it
     - +5.0 ps
     - -5.0 ps, 1 endpoint

Not run or not checked
----------------------

- Release 1.0.1 was not tagged, since its run did not sign off.
- The buffer ECO's second round was routed only as a trial on a copy, outside
  the stage, and not signed off; the stage itself has had no run with rounds.
- The swap count of release 1.0's ECO (15 in its record) was not compared with a
  log.
