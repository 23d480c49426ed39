Release 1.0: hand-off views and the release run
===============================================

Release 1.0 is the git tag ``release-1.0``. Its design database is the one that
sign-off 6 signed off (``runs/2026-12-23-signoff-6.rst``): build 2 with the
buffer ECO, built on the flow of commit 8ec6c92. The commits after 8ec6c92 up to
the tag change the hand-off scripts, the documents and the records only, none of
the flow stages' inputs.

Hand-off views
--------------

``make handoff`` ran on that database (``6_final.odb`` with its GDS and SPEF) from
a checkout of commit 23b2233, which holds the hand-off scripts and the flow of
8ec6c92, and took 27 minutes. Every view was written and every check passed::

   handoff-gds: PASS, written to build/handoff/lundy_btr.gds
   shapes in the notch (234.144, 134.190) to (389.664, 243.540): 0
   pins matching the database in direction, use, layer and shape: 529 of 529
   handoff-lef-check: PASS on build/handoff/lundy_btr.lef
   func: pins with arcs at ss, tt, ff: 74, 74, 74
   shift: pins with arcs at ss, tt, ff: 32, 32, 32
   handoff-lib-check: PASS
   drivers without parasitics: 755, of them with a load: 0
   handoff-spef: PASS

The GDS holds 202,651 filler, decap and tap instances and leaves the 22 SRAMs
and the PLL as empty cells. The abstract obstructs the L on every layer and
leaves the notch free, and the FFT placeholder in the notch overlaps no
obstruction or pin. The core-domain port tables of ``doc/integration.rst`` were
generated from these views (``make handoff-doc``). They moved by 0.1 to 0.2 ps
from the trial on build 2, and the hold requirement of the ingress ports moved
with the ECO's delay buffers.

Not run on the views: the SDCs were written and not read back, and no DRC or
LVS was run on the hand-off GDS itself (sign-off ran both on the flow's GDS,
which the hand-off GDS copies with the L on its outline layer). No chip-level
place and route used the abstract.

Release run
-----------

The release run was ``make signoff SIGNOFF_ARGS="--release -j 10"`` from a clean
checkout of the tag at a new path, with build 2's build folder. Since the stamps
of the two ECO stages hash the absolute path of their script, the swap ECO, the
buffer ECO and the finish ran again there from the routed database. They made
the same 15 swaps and 45 edits, routed with 0 violations, and the eight views
read the same figures as in sign-off 6::

   ECO view func fast: after setup 240.02 ps, hold 5.53 ps, 0 slew pins
   ECO view shift fast: after setup 4610.08 ps, hold 4.11 ps, 0 slew pins

The command, with the release bars (nothing may be open, and every recorded
figure is compared with ``runs/signoff.csv``), gave::

   SIGNOFF PASS lundy_btr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``record`` check compared all 17 figures of sign-off 6 and found each equal
(setup +2.379 ps, hold +4.106 ps, power 124.2 mW, cell area 15,527 um2, wire
length 838,620 um among them). The slack, electrical, IR and power figures of
the README's targets table came out the same. The project's scripts in the same
make run::

   check_targets: PASS
   SCAN SHIFT PASS
   capture_sta: PASS
   clock_skew: FAIL       (core skew 54.0 ps at SS, 59.9 ps at FF, insertion 553.4 / 365.9 ps)
   RESET XCHECK PASS
   PLL ACCESS PASS

So the release run matches the README: signed off by the command, with the
core tree's skew against the plan's budget open. The run did not begin from an
empty build folder. Synthesis to detailed routing were build 2's, whose record
is a build from an empty folder on the same stage inputs.
