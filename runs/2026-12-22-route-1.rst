Route 1: the first routed database
==================================

The design of commit 89b2016 (placement, tree and global route as in
``runs/2026-12-22-cts-1.rst``) was routed in detail on 12 threads. Routing took
68 minutes with a peak of 34 GB. The violations fell from 36,847 after the first
pass to 64 after the fourth and then stalled::

   [INFO DRT-0199]   Number of violations = 36847.
   [INFO DRT-0199]   Number of violations = 4358.
   [INFO DRT-0199]   Number of violations = 2731.
   [INFO DRT-0199]   Number of violations = 143.
   [INFO DRT-0199]   Number of violations = 68.
   ...
   [INFO DRT-0199]   Number of violations = 61.

All 61 that remain after the 64th iteration lie within 10 um of the PLL's pin
strip (x = 340 to 389 um, y = 40 to 50 um): 46 metal spacing on M5, 10 shorts and
5 cut spacing. The cause is in the geometry around the pins. ASAP7's M5 asks for
72 nm from a wire to any shape wider than 25 nm, and the router treats
obstructions as wide. The lanes left 48 nm beside the track and the PLL
abstract's own gaps around its pins 24 nm, so no route into a pin could be clean.

A scratch design with the PLL alone, the keep-out's obstructions and two nets
routed north to ports gave 5 violations with this geometry and none with lanes
and abstract gaps of 168 nm (84 nm on either side of the track). That change is
committed after this run and not yet built. ``scripts/check_pll_access`` now
routes that scratch design and fails on any violation, and on the two planted
faults (M6 closed over the pins, 120 nm lanes).

The GDS merge first stopped because the pattern of empty macro views was read as
one expression; the finish stage now gives ``fake.*|lundy_pll``.

Not judged in this record: sign-off's own figures, which are in the run that
follows it in ``runs/runs.rst``.
