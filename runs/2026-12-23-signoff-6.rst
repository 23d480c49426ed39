Sign-off 6: build 2 with the buffer ECO
=======================================

Sign-off 6 is a whole ``make signoff SIGNOFF_ARGS="--record -j 10"`` from a
clean checkout of commit 8ec6c92, with the build folder of build 2
(``runs/2026-12-23-build-2.rst``). Every stage up to the threshold-swap ECO had
the same inputs as in build 2 and was not run again, apart from the swap ECO
itself, which wrote its database under a new name and made the same 15 swaps.
The new buffer stage (``runs/2026-12-23-eco-buffers.rst``) then ran on it, then
the fill, the final report and the GDS, the command and the project's scripts.

A first start from commit 89ccae3 was stopped ten minutes into the command. The
command reads the pending list when it starts, and the list still held the
slack and electrical rows, which the stage's views showed would have nothing
left to excuse. A row under which nothing fails makes the verdict FAIL, so the
rows were removed (8ec6c92) and the run was started again.

The buffer stage made the same 45 edits as its trial on a copy of build 2, and
its views read the same figures::

   ECO view func slow: after setup 2.38 ps, hold 13.43 ps, 0 slew pins
   ECO view func fast: after setup 240.02 ps, hold 5.53 ps, 0 slew pins
   ECO view shift fast: after setup 4610.08 ps, hold 4.11 ps, 0 slew pins
   ECO view capture fast: after setup 4610.08 ps, hold 4.11 ps, 0 slew pins

The verdict was::

   SIGNOFF PASS lundy_btr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off 5 (build 2)
     - Sign-off 6 (build 2 with the buffer ECO)
   * - setup, func SS / TT / FF
     - +2.37 / +173.4 / +240.1 ps
     - +2.38 / +174.1 / +241.4 ps
   * - hold, func SS / TT / FF
     - +0.30 / -6.2 / -9.58 ps
     - +13.4 / +12.0 / +5.53 ps
   * - hold, shift SS / TT / FF
     - -16.65 / -18.02 / -15.83 ps
     - +13.4 / +12.0 / +4.11 ps
   * - slew, worst pin SS / FF
     - 14 / 17 pins over, 0.3375 / 0.3673 ns
     - 0 over, 0.2829 / 0.2912 ns
   * - routing, DRC, LVS
     - pass
     - pass (0 of 121,240 nets open, 0 router violations, 258 DRC rules run with no marker, LVS 7 of 7)
   * - rtl, registers proved
     - 14,436 of 14,493
     - 14,436 of 14,493 (57 on 64 random runs, 0 differences)
   * - clock-pin slew at TT
     - 32.3 ps
     - 32.3 ps
   * - core port skew against the mean, SS
     - not compared
     - 25.2 ps (limit 50.9 ps)
   * - IR drop VDD / VSS / VDDA
     - 1.91% on the worse of VDD and VSS, VDDA 0.39%
     - 1.52% / 1.91% / 0.39%
   * - power on the workload at SS
     - 124.2 mW
     - 124.2 mW
   * - mutants, coverage
     - 28 of 30, lines 99.61%, branches 98.54%
     - 28 of 30, lines 99.61%, branches 98.54%
   * - exceptions, excepted endpoints
     - 20, 6,570
     - 20, 6,570
   * - cell area after routing, SLVT share
     - 15,524 um2, 24.2% of 119,313 cells
     - 15,527 um2, 24.1% of 119,358 cells

Own scripts in the same make run::

   check_targets: PASS
   SCAN SHIFT PASS
   capture_sta: PASS      (hold +13.4 ps at SS, +4.1 ps at FF, 0 unconstrained endpoints)
   clock_skew: FAIL       (core skew 54.0 ps at SS, 59.9 ps at FF; insertion 553.4 / 365.9 ps)
   RESET XCHECK PASS
   PLL ACCESS PASS

``make signoff`` therefore ended with an error, from ``scripts/clock_skew``
only. The ECO did not touch the clock tree, so the skew is build 2's. It stays on
the pending list with the three attempts made, and hclk meets its budget (14.4 ps
of skew at SS).

Each own script is run with sign-off's SS and FF extraction where it times
(``capture_sta``, ``clock_skew``). Not run in this make: the hand-off views,
which were built afterwards from the same database
(``runs/2026-12-23-handoff-trial.rst`` has the trial on build 2 before the ECO).
