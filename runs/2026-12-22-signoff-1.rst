Sign-off 1: the first routed database
=====================================

``signoff run signoff/lundy_btr.toml`` was run on the routed database of
``runs/2026-12-22-route-1.rst`` (commit 89b2016) as five groups side by side,
each with its own output folder (layout in the default one, then timing, decks,
logic, and function with project), so that every group's figures came in within
the session. This is not the whole run that ``make signoff`` makes, and no
figures were recorded into ``runs/signoff.csv``. The project's own scripts ran on
the same database.

Sign-off's checks
-----------------

A check marked "passes" failed only on the formal item that its pending row had
nothing left to excuse.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement, grid, antenna, power
     - pass (power 123.7 mW on the workload)
   * - structure, equiv, crossings, size
     - pass (471 crossings, each under a listed scheme)
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - lvs
     - passes (metal and vias traced to the cells' pins; the kit has no deck)
   * - lock, design, bench, coverage
     - pass
   * - routing
     - 88 violations, all at the PLL pin strip
   * - drc
     - 1 V5 spacing marker at the PLL's ref_clk pin, on 195 of 975 windows
   * - ir
     - VSS 3.58% against 3%; VDD and VDDA pass
   * - slack
     - func: setup -3.97 ps at SS (1 endpoint), hold -4.3 ps at FF (7 SRAM
       address pins), output hold -93 ps at ``scan_out[15]``; shift: hold
       -659 ps over 6,124 endpoints
   * - clocks
     - clock-pin slew 140.9 ps at TT on 20 of 14,378 pins (limit 60); the
       port-register windows pass at every corner
   * - electrical
     - 0.75 ns slew on the test clock's input to the core clock mux; no port
       buffer on ``scan_in[12]`` and ``scan_out[12]``
   * - macros
     - the PLL abstract was changed after the build (pin gaps widened)
   * - rtl
     - 60 registers differ and 1,592 have no partner after synthesis merged or
       renamed them; all 200 outputs are proved equal
   * - gatesim, mutants, goals
     - pass (the bench on the synthesized and final netlists from random starts
       and all ones; 28 of 30 and 18 of 20 mutants; 1,155 blind cycles scaled to
       64 ACS units, read latency 6)
   * - faults, levels, rebuilt
     - not applicable (none listed, no hardened block)
   * - record
     - open: no ``runs/signoff.csv`` yet

The functional mode is within a few picoseconds of closing. The shift and
capture configurations are not: with the test clock on both trees, the hclk tree
(about 230 ps of insertion) and the core tree (about 550 ps) make one clock, and
the flow repairs hold only in the functional mode, where they are different
clocks. The capture check of the project shows the same gap (below).

Figures from the layout group: die 94,899 um2 (sign-off reads the die's outer
box), core 92,182 um2, cells 15,770 um2, wire 862,450 um.

Own scripts
-----------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift`` on ``6_final.odb``
     - pass, 16 chains, 166 s
   * - ``scripts/check_targets`` on ``6_final.odb``
     - pass: SLVT 22.6% of 122,705 cells, starting utilization 52.9%, no
       instance in the keep-out, every port on its side, no signal shape over
       the PLL ring outside its lanes, VDDA drop 0.21%
   * - ``scripts/capture_sta`` on ``6_final.odb``
     - fail: hold -346.6 ps at SS over 6,138 endpoints, -212.2 ps at FF; setup
       passes
   * - ``scripts/check_pll_access``
     - fails on this database's geometry (5 violations in its scratch route)
       and passes on the committed 168 nm lanes and gaps

Two faults of the project's own checks showed up on the routed database and
were fixed: ``check_floorplan.tcl`` stopped on a routed net's bounding box (an
optional value that Tcl cannot read), and the wiring over the keep-out is now
judged only by ``check_targets``; ``check_targets`` ended a lane at the ring's
edge, so a lane wire that ran on past the ring was counted outside its lane.

Next, in order: rebuild with the 168 nm lanes and gaps, buffer the test clock
ahead of the clock muxes and the two scan ports, repair hold in the shift mode
too (or balance the hclk tree against the core tree under the test clock), give
VSS more feed points near the soft buffers, where its drop peaks, and keep synthesis from merging the
registers that the RTL check cannot pair.
