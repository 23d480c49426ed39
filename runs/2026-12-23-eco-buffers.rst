Buffer ECO stage: hold buffers and a slew repeater on the routed database
========================================================================

Sign-off 5 left two kinds of miss that the ECO's threshold swaps cannot mend.
Hold failed on the ingress input paths, each one RVT BUFx2 from its port into
the first register, already the slowest flavour. Slew failed at 14 pins at SS and
17 at FF, all loads of one net in ``u_blind/u_engine_1/u_trellis``::

   clone27688/A                            0.320000    0.367296   -0.047296 (VIOLATED)
   clone27477/A                            0.320000    0.367209   -0.047209 (VIOLATED)
   u_blind/u_engine_1/u_trellis/place13822/A    0.320000    0.366910   -0.046910 (VIOLATED)

That net (``net27444``) is driven by a BUFx16f placed by the global-route repair
at x = 295 um and runs 80 um east to a cluster of 24 loads between x = 328 and
376 um, most of them BUFx12f clones and OA211 gates. The near loads see 21 to
100 ps of slew and the cluster 160 to 337 ps at SS, so the wire's resistance into
the cluster's pin capacitance sets it. A first version of the stage sized the
driver up (BUFx16f to BUFx24) and the session still read the net over the limit,
with 10 pins left at SS. The loads whose slew is over half the limit now go
behind a BUFx12f placed among them.

The stage (``flow/eco_buffers.tcl``, ``make ecobuf``) runs after the swaps and
writes ``5_route.odb``:

- eight view sessions in turn, each one mode at one corner with sign-off's order
  (parasitics, then constraints), list the edits. The func SS view adds the
  repeaters and bars from hold buffering every endpoint with less than 40 ps of
  setup slack. Each hold view puts BUFx2_R ahead of every endpoint below 5 ps
  until it reaches 5 ps, at most four an endpoint
- one session makes the edits on ``5_4_eco.odb``, puts each new cell in the
  nearest free span of a row around the middle of its loads without moving any
  other cell, destroys the wires of the touched nets, and routes them
  incrementally with the flow's router options, then fills and writes the
  database and its extraction
- the eight views are reported on the routed result

The first hold trial placed its buffers with the detailed placer. Left free, it
can move neighbours, whose wires the router does not redraw, and with the other
cells locked it left the new cells on top of their loads.

Trial on a copy of build 2
--------------------------

The stage ran on a copy of build 2's database after the swaps, in a scratch
folder, with the flow of commit 89ccae3 before two renames of the new cells.
It made 45 edits, one repeater and 44 hold buffers, and put every cell within
0.67 um of its aim. Three to four buffers went on each of ``port_last``,
``port_symbol[0]``, ``port_symbol[1]`` and ``count[3][0]`` (SI), one or two on
``port_symbol[2]``, ``port_symbol[3]`` and 24 ``port_data`` bits whose hold at FF
in shift was between 0 and 5 ps, one on ``sf_start`` and one on a ring write-data
SI. 78 nets were routed again::

   Completing 100% with 253 violations.
   ...
   Completing 100% with 0 violations.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 03:23:20, elapsed time = 00:20:16, memory = 31568.07 (MB), peak = 35269.25 (MB)

.. list-table:: Views of the stage, worst slack (ps)
   :header-rows: 1

   * - View
     - Hold, sign-off 5
     - Hold, routed trial
     - Setup, routed trial
     - Slew misses, routed trial
   * - func SS
     - +0.30
     - +13.43
     - +2.38
     - 0
   * - func TT
     - -6.20
     - +12.00
     - +173.65
     - 0
   * - func FF
     - -9.58
     - +5.53
     - +240.02
     - 0
   * - shift SS
     - -16.65
     - +13.43
     - +4,384.69
     - 0
   * - shift TT
     - -18.02
     - +12.00
     - +4,529.03
     - 0
   * - shift FF
     - -15.83
     - +4.11
     - +4,610.08
     - 0
   * - capture SS
     - -16.5 (own script)
     - +13.43
     - +4,384.69
     - 0
   * - capture FF
     - not read
     - +4.11
     - +4,610.08
     - 0

These are the stage's own views on the trial. Sign-off was not run on the trial
database; the stage is in the flow from commit 89ccae3 and sign-off judges it on
the next whole run.
