Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS core (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - First synthesis, 64 ACS units
     - "Blind decoder: two tail-biting Viterbi engines"
     - synthesis
     - not run
     - not run
     - not run
     - not run
     - not run
     - 15,470
   * - Placement 1, 16 ACS units
     - "Start detector on the L1 magnitude"
     - detailed placement
     - -125.2
     - -10.0
     - -11.7 (FF, ideal clocks)
     - not run
     - not run
     - 13,745 after synthesis
   * - Placement 2
     - "Keep a copy of the carrier enables"
     - detailed placement; clock tree stopped with a crash
     - -47.7
     - -3.70
     - not run
     - not run
     - not run
     - 14,484 placed
   * - Clock tree 1 (``runs/2026-12-22-cts-1.rst``)
     - "PLL lanes 120 nm wide"
     - clock tree and repair; global routing overflowed at the PLL lanes before the fix
     - -0.2 (after repair, placement parasitics)
     - 0.0
     - +12.0 (both corners)
     - 58 (all in the PLL lanes), 0 on a scratch copy with 120 nm lanes
     - not run
     - 15,098 after the tree (8,759 hold buffers)
   * - Global route 1 (``runs/2026-12-22-cts-1.rst``)
     - "PLL lanes 120 nm wide"
     - global route with repair; detailed routing started
     - +0.6 (global-route parasitics)
     - 0.0
     - +1.4 (1,143 more hold buffers)
     - 0
     - not run
     - 16,206
   * - Route 1 (``runs/2026-12-22-route-1.rst``)
     - "GDS merge: the empty macro views as one regular expression"
     - detailed route, fill, GDS
     - see sign-off
     - see sign-off
     - see sign-off
     - 0
     - 61 routing violations, all at the PLL pins
     - 16,206 before fill
   * - Sign-off 1 (``runs/2026-12-22-signoff-1.rst``)
     - build of "GDS merge: the empty macro views as one regular expression"
     - sign-off's checks in five groups, own scripts
     - -3.97 (SS, extracted)
     - -0.004
     - -4.3 func (FF), -659 shift (SS)
     - 0
     - 88 routing violations, 1 DRC marker on 195 of 975 windows
     - 15,770
   * - Route 2 (``runs/2026-12-23-route-2.rst``)
     - "ECO: own threshold swaps for setup and hold, and a shift-mode hold pass"
     - clock tree with a shift-mode hold repair, global and detailed route, ECO, GDS
     - +2.34 after the ECO (extracted, the ECO's own session)
     - 0.0
     - +4.57 func after the ECO; shift repaired from -332.3 to +15.0 at the tree
     - 0
     - 0 routing violations from the router
     - 15,594
   * - Sign-off 2 (``runs/2026-12-23-signoff-2.rst``)
     - build of "ECO: own threshold swaps for setup and hold, and a shift-mode hold pass"
     - whole ``make signoff``, verdict FAIL; own scripts
     - +3.11 (SS, extracted)
     - 0.0
     - -0.25 func (FF), -18.0 shift (TT)
     - 0
     - 30,102 M2 minimum-area and other misses from patches that the ECO dropped
     - 15,594
   * - Sign-off 3 (``runs/2026-12-23-signoff-2.rst``)
     - build of "ECO: apply the swaps to the router's own database in a plain session"
     - layout and timing groups of sign-off
     - +3.11 (SS, extracted)
     - 0.0
     - -0.25 func (FF), -18.0 shift (TT)
     - 0
     - 0 routing violations, no judged DRC marker
     - 15,594
   * - APPLY across an hclk reset (``runs/2026-12-23-ahb-reset-apply.rst``)
     - "Register file: a pending APPLY does not start at the first edge of an hclk reset"
     - RTL bench (13 runs, then 12 with the trials inside ``reset_ahb``), register unit bench,
       sign-off lock, design and bench (PARTIAL); no synthesis or layout of the change
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - Register names through synthesis (``runs/2026-12-23-rtl-registers.rst``)
     - "Run record: register names through synthesis, and the registers that synthesis removes"
     - synthesis, sign-off ``rtl`` on the synthesized netlist (scratch configuration)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 13,669.7 after synthesis (13,735.4 before); 16 of 14,536 registers failing (1,731 before)
   * - Clock tree 2 trials (``runs/2026-12-23-clock-tree-2.rst``)
     - "Clock tree: root buffer and latency balance of the core tree; test-mode hold one mode and corner a session"
     - clock tree with func, shift and capture repairs, on the baseline placement
     - +0.07 after the func repair (placement parasitics)
     - 0.0
     - +15.0 func; shift +15.0 at SS and FF; capture +15.0 at FF
     - not run
     - not run
     - 10,742 hold buffers (11,496 in the baseline's tree)
   * - Sign-off 4, the baseline (``runs/2026-12-23-signoff-4.rst``)
     - build of "Locked limits: the outline's outer box (94,898.8 um2) is now a goal; copied as locked"
     - clock tree to GDS from route 2's placement, whole ``make signoff``, verdict OPEN; own scripts
     - +2.49 (SS, extracted)
     - 0.0
     - +2.3 func (FF); -8.04 shift (SS); capture -51.7 (SS, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,574
   * - Build 2 and sign-off 5 (``runs/2026-12-23-build-2.rst``)
     - build of "Clock balance: the forwarded clock gets its own buffer beside the mux" (a4914fb)
     - synthesis to GDS from an empty build folder, whole ``make signoff``, verdict FAIL on a stale pending row; own scripts
     - +2.37 (SS, extracted)
     - 0.0
     - -9.58 func (FF), -18.02 shift (TT), -16.5 capture (SS), all on ingress input paths
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,524
   * - Hold ECO trial (``runs/2026-12-23-hold-eco-trial.rst``)
     - scratch script on build 2's routed database (flow of a4914fb)
     - eight delay buffers, incremental global and detailed route, extraction, ECO views
     - +2.36 (SS, ECO view)
     - not read
     - +3.71 worst over func, shift and capture at SS, TT and FF (ECO views)
     - 0
     - 0 router violations; DRC and LVS not run
     - not read
   * - Hand-off trial on build 2 (``runs/2026-12-23-handoff-trial.rst``)
     - views from a copy of build 2's routed database (flow of 21adeb3)
     - ``make handoff``: GDS, abstract, Liberty, netlist, SPEF, SDC and port tables, each checked
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - Build 2 with the buffer ECO, sign-off 6 (``runs/2026-12-23-signoff-6.rst``)
     - "Buffer ECO record; the slack and electrical pending rows go" (8ec6c92)
     - buffer ECO stage on build 2 after its swaps, finish, whole ``make signoff``, verdict SIGNOFF PASS; own scripts
     - +2.38 (SS, extracted)
     - 0.0
     - +5.53 func (FF), +4.11 shift (FF), +4.1 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,527
   * - Release 1.0 hand-off views (``runs/2026-12-23-release-1.0.rst``)
     - views from sign-off 6's database, scripts of 23b2233
     - ``make handoff``: every view built and checked
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
   * - Release run of release 1.0 (``runs/2026-12-23-release-1.0.rst``)
     - tag ``release-1.0`` (6d91e0e), clean checkout at a new path
     - both ECO stages and finish again, whole ``make signoff`` with the release bars, verdict SIGNOFF PASS; own scripts
     - +2.38 (SS, extracted)
     - 0.0
     - +5.53 func (FF), +4.11 shift (FF), +4.1 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,527
   * - Release 1.0.1 run from an empty build folder (``runs/2026-12-24-release-1.0.1-run.rst``)
     - clean clone of 8759b84, empty build folder
     - whole flow to GDS in 3 h 44 min, sign-off in a second ``make signoff``: SIGNOFF FAIL on one hold miss; own scripts but capture_sta and clock_skew pass; ``make handoff`` passes
     - +2.38 (SS, extracted)
     - 0.0
     - +5.33 func (FF), -5.00 shift (FF), -5.0 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,526
   * - Release 1.0.1 run (``runs/2026-12-24-release-1.0.1.rst``)
     - clean clone of bd9f227, empty build folder; sign-off from c502153 on the same folder
     - whole flow to GDS in 3 h 29 min with the buffer ECO in two rounds, sign-off in a second ``make signoff``: SIGNOFF PASS; own scripts as listed in the record; ``make handoff`` passes
     - +2.38 (SS, extracted)
     - 0.0
     - +5.42 func (FF), +5.42 shift (FF), +5.4 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,528
   * - Release run of release 1.0.1 (``runs/2026-12-24-release-1.0.1.rst``)
     - tag ``release-1.0.1`` (0c5bed5), clean checkout at a new path, same build folder
     - no stage again, whole ``make signoff`` with the release bars, verdict SIGNOFF PASS, record 19 of 19 figures equal
     - +2.38 (SS, extracted)
     - 0.0
     - +5.42 func (FF), +5.42 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,528
   * - Scan-order trial, hold margin 5 ps (``runs/2026-12-24-area-levers.rst``)
     - d78d49b with the margin at 5 ps, release 1.0.1 placement
     - global route
     - -11.54 (estimate)
     - -0.093
     - 5 (repair target)
     - 0
     - not run
     - about 80 below the scan-order trial
   * - Release 1.1 candidate (``runs/2026-12-24-release-1.1-candidate.rst``)
     - clean clone of 27d1679, empty build folder
     - whole flow to GDS in 2 h 34 min, one ``make signoff``: SIGNOFF PASS, 28 checks; own scripts pass but clock_skew (FF, plan's budget)
     - +2.28 (SS, extracted)
     - 0.0
     - +5.84 func (FF), +5.16 shift (FF), +5.2 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 15,050
   * - Clock-tree trial, leaf sizes and test-leg delay (``runs/2026-12-24-area-levers.rst``)
     - 27d1679 placement with the levers of 433b490
     - global route
     - -1.75 (estimate)
     - -0.005
     - 15 (repair target)
     - 0
     - not run
     - 14,710 (core cells)
   * - Clock-tree trial, also without dummy loads (``runs/2026-12-24-area-levers.rst``)
     - 27d1679 placement with the levers of 29b0fd8
     - global route
     - -0.50 (estimate)
     - -0.001
     - 15 (repair target)
     - 0
     - not run
     - 14,585 (core cells)
   * - Release 1.1 run (``runs/2026-12-25-release-1.1.rst``)
     - clean clone of 1cc8057, empty build folder
     - whole flow to GDS in 3 h 11 min, one ``make signoff``: SIGNOFF PASS, 28 checks; every own script passes; ``make handoff`` on its database
     - +6.60 (SS, extracted)
     - 0.0
     - +6.56 func (FF), +5.18 shift (FF), +5.2 capture (FF, own script)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,604
   * - Release run of release 1.1 (``runs/2026-12-25-release-1.1.rst``)
     - tag ``release-1.1`` (0e62371), clean checkout at a new path, copy of the run's flow folder
     - no stage again, whole ``make signoff`` with the release bars, verdict SIGNOFF PASS, record 19 of 19 figures equal; own scripts pass
     - +6.60 (SS, extracted)
     - 0.0
     - +6.56 func (FF), +5.18 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,604
   * - Mended RTL, second start (``runs/2026-12-25-mended-layout.rst``)
     - clean clone of b36cdf9, empty build folder
     - detailed placement, stopped there
     - -166.9 (ideal clocks)
     - -31.7
     - -11.7 (ideal clocks)
     - not run
     - not run
     - 14,590 (core cells)
   * - Layout of the mended RTL (``runs/2026-12-25-mended-layout.rst``)
     - clean clone of 60625c0, empty build folder
     - whole flow to GDS in 3 h 53 min, ``make signoff``: SIGNOFF FAIL, 26 checks passed, slack and clocks failed
     - -44.2 (SS, extracted)
     - -1.77
     - +4.70 func (FF), +5.31 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,826
   * - Second layout of the mended RTL (``runs/2026-12-25-clock-tree-layout.rst``)
     - clean clone of 1063f99, flow commits to d73fa48 pulled before the tree stage, empty build folder
     - whole flow to GDS, sign-off and the project's scripts: SIGNOFF FAIL, 27 checks passed, clocks failed (one clock pin at 72.0 ps of slew at TT)
     - +1.87 (SS, extracted)
     - 0.0
     - +5.01 func (FF), +4.29 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,799
   * - Clock-pin slew buffers on the second layout (``runs/2026-12-26-clock-pin-slew.rst``)
     - clean clone of 6282b96 (earlier build machine; flow of f8865f9 with a 10 ps clock-pin margin) on a copy of the second layout's build folder (netlist to eco up to date)
     - buffer ECO, finish, ``make signoff``: SIGNOFF PASS, 28 checks; ``scripts/clock_skew`` fails (core 82.7 ps, hclk 51.8 ps at SS)
     - +1.87 (SS, extracted)
     - 0.0
     - +5.01 func (FF), +4.29 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,799
   * - Clock-pin slew buffers within the limit only (``runs/2026-12-26-clock-pin-slew-2.rst``)
     - clean clone of 5ad7edc (earlier build machine; flow of f8865f9 but for one comment) on a copy of the second layout's flow folder (netlist to eco up to date)
     - buffer ECO, finish, ``make signoff``: SIGNOFF PASS, 28 checks; ``scripts/clock_skew`` fails on the core clock only (82.7 ps at SS)
     - +1.87 (SS, extracted)
     - 0.0
     - +5.01 func (FF), +4.29 shift (FF)
     - 0
     - 0 router violations, 0 DRC violations, LVS pass
     - 14,799
   * - Repeat of the layout from an empty build folder (``runs/2026-12-26-repeat-layout.rst``)
     - clean clone of f8865f9, empty build folder
     - buffer ECO's first round (32 edits, every view as recorded for 5ad7edc); stopped in its incremental route by the end of the session, no sign-off
     - -3.10 after the swaps (SS, extracted), +1.85 on the unrouted edits
     - not read
     - +5.15 shift (FF) on the unrouted edits
     - not read
     - 0 router violations before the ECO
     - not read
