Sign-off 2: the first whole run
===============================

``make signoff SIGNOFF_ARGS="--record -j 8"`` ran on the database of
``runs/2026-12-23-route-2.rst`` (commit 898be9e) to its verdict, and then ran the
project's own scripts. It wrote ``runs/signoff.csv``. The verdict was::

   SIGNOFF FAIL lundy_btr (not signed off): 19 passed; failed: macros, ir, lvs, clocks,
   record; open: rtl, routing, drc, slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

macros, ir, clocks and record failed only on their pending rows, which had nothing
left to excuse and were removed after the run. lvs failed on a real miss that had
no row.

What passed
-----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ir
     - VDD 1.64%, VSS 1.86% (3.58% in sign-off 1), VDDA 0.39%
   * - clocks
     - clock-pin slew 46.7 ps at TT (140.9 ps in sign-off 1); port windows at
       every corner
   * - slack, setup
     - func +3.11 ps at SS, +151.5 ps at TT, +211.3 ps at FF; shift +4.39 ns
   * - slack, hold
     - func +5.5 ps at SS; ``scan_out[15]`` output hold +95.6 ps in shift at SS
   * - parasitics, corners, sdc, constrained, exceptions, crossings
     - pass
   * - lock, size, placement, structure, bench, design, equiv, coverage, grid,
       power, gatesim, mutants, goals
     - pass (power 123.7 mW; 1,155 blind cycles scaled to 64 ACS units; read
       latency 6)
   * - macros
     - pass (the abstract now matches the build)

What failed
-----------

Routing, DRC and LVS read a database whose router patches were gone::

   fail rules/Min_Area/M2: 30102 in .../routing/violations.txt
   note: no wire has a patch: extract_parasitics drops them, so write the database
         and the DEF before it
   fail gds/wires: 9 wires, vias or pins of the database are missing from the GDS

The router had finished with no violation. The ECO stage read the router's
database, extracted it, swapped seven cells and wrote the database from that
session, so the patches that extraction drops were lost. The ECO now writes its
list of swaps and applies it in a plain session to the router's own database
(``flow/eco_apply.tcl``). The DRC markers in the same regions (45,632 of
V1.M2.EN.2, 3,980 of M3.S.6 and others) come from the same cause.

Hold missed on a few scan-input endpoints: -0.25 ps in func at FF (2 endpoints),
-14.5 ps, -18.0 ps and -16.2 ps in shift at SS, TT and FF (1 to 8 endpoints, all
from ``scan_in[6]`` or ``scan_in[14]``). The ECO had mended func hold to +3 ps by
its own extraction, which equalled sign-off's on the previous database. Its
session holds both corners, so the mean-arrival reference that the scan ports'
delays count from is not the one that sign-off picks a corner at a time. In shift
mode OpenSTA leaves the registers behind clock gates untimed, so the ECO could not
see ``u_blind/u_engine_1/u_loader/ring[0][56]`` at all.

Electrical: one pin over the slew limit, ``u_core_clock_mux/_4_/B`` at 0.43 ns
(SS). The select net of the mux is mended; its gated test clock is the same case
and is mended in ``flow/cts_post.tcl`` after this build.

The RTL check proved all 200 outputs, 14,349 registers' clocks and resets and all
2,702 macro inputs, and left 1,669 registers' next states unproved.

The project's own scripts
-------------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/check_targets``
     - pass: SLVT 23.0% of 120,216 cells, utilization 52.9% over the L, no
       instance in the PLL keep-out, no signal shape over it but in the lanes,
       every port on its side, VDDA drop 0.39%
   * - ``scripts/scan_shift``
     - pass on all 16 chains; the planted broken netlist fails on chains 2 and 15
   * - ``scripts/capture_sta``
     - setup passes; every path between the two trees passes hold (worst +19.6 ps
       at SS, +0.3 ps at FF); hold fails on 8 endpoints at SS (-47.2 ps) and 411
       at FF (-31.4 ps), on scan inputs and SRAM address pins
   * - ``scripts/reset_xcheck``, ``scripts/check_pll_access``
     - see the run's log; listed in the README

Sign-off 3: the corrected ECO
-----------------------------

With the ECO applying its swaps to the router's own database (commit bd40c5e),
the finish stage ran again and sign-off ran the layout and timing groups only,
into a folder of its own::

   signoff run signoff/lundy_btr.toml --only routing,drc,lvs,parasitics,slack,electrical,clocks \
     -j 8 --out build/signoff_3

Routing, DRC (no judged marker on the 195 of 975 windows the deck drew), LVS,
parasitics and clocks pass; each failed only on a pending row written for
sign-off 2, and those rows were removed. Slack and electrical gave the same
figures as sign-off 2, since the seven swaps are the same. The verdict of a
partial run is no sign-off verdict, and ``runs/signoff.csv`` keeps the whole
run's figures.

.. list-table::
   :header-rows: 1

   * - Check
     - Sign-off 2
     - Sign-off 3
   * - routing
     - 30,102 M2 minimum-area misses and others
     - pass
   * - lvs
     - 9 M2 shapes missing from the GDS (7 open nets before the ECO's first fix)
     - pass
   * - drc
     - 45,632 V1.M2.EN.2 markers and others
     - pass on the windows drawn

Not run here: the function, logic and project groups on this database, which
the seven threshold swaps do not reach except through gatesim and rtl.
