Hand-off trial on build 2
=========================

The hand-off views were built with ``make handoff`` from a copy of build 2's
routed database (``6_final.odb`` with its ``6_final.gds`` and ``6_final.spef``,
flow of commit 21adeb3, the database that sign-off 5 judged)::

   make handoff HANDOFF_ODB=build/ref/6_final.odb
   make handoff-lef-check-broken
   make handoff-doc HANDOFF_SOURCE="the hand-off trial on build 2 (...)"

The earlier version of the target wrote an abstract that obstructed the whole
bounding box, notch included, gave the core-domain ports no timing at all, and
wrote Liberty at three corners and one SDC, all of functional mode. The reworked
target writes the views below in one openroad or sta session at a time, and checks
each of them but the SDC.

What changed
------------

*Abstract.* ``write_abstract_lef -bloat_occupied_layers`` obstructs every layer
over the box 0 0 389.664 243.540. The hand-off script takes the L from the die
polygon of the database, checks that no instance, pin or supply wire lies in the
notch and that the floorplan obstructs the notch on every routing layer, and then
replaces each obstruction by the two rectangles of the L::

   Outline 389.664 x 243.540 um, notch from (234.144, 134.190) to the northeast corner
   Obstructions: 20 layers cut to the L

*Read-back.* ``make handoff-lef-check`` places the abstract and an FFT
placeholder of the notch's size (155.520 x 109.350 um, obstructed on M1 to M9) in
a scratch top and compares the pins with the database's ports::

   fft_neighbour at (234.144, 134.190), 155.520 x 109.350 um
   pins matching the database in direction, use, layer and shape: 529 of 529
   pin shapes SIGNAL/M4: 134
   pin shapes SIGNAL/M5: 130
   pin shapes SIGNAL/M6: 133
   pin shapes SIGNAL/M7: 129
   pin shapes POWER/M9: 33
   pin shapes GROUND/M9: 31
   handoff-lef-check: PASS on build/handoff/lundy_btr.lef

The 529 pins are the 526 signal ports and VDD, VSS and VDDA. The same check on
the stock abstract, with ``re_data[7]`` removed as well
(``make handoff-lef-check-broken``), fails as it should::

   FAULT obstruction on M1 (0.000 0.000 389.664 243.540) overlaps the placeholder
   FAULT port re_data[7] has no pin in the LEF
   handoff-lef-check: FAIL (21 faults) on build/handoff/check/full_box.lef

*GDS.* The flow writes the bounding box on the outline layer 235/0. The hand-off
copy carries the L there instead, and the script checks the layout against the
abstract::

   outline layer: the bounding box replaced by the L, notch from (234.144, 134.190)
   shapes in the notch (234.144, 134.190) to (389.664, 243.540): 0
   empty cell fakeram7_256x32: 4 instances
   empty cell fakeram_256x128: 16 instances
   empty cell fakeregfile_128x64: 2 instances
   empty cell lundy_pll: 1 instances
   filler, decap and tap instances: 202653

*Timing models.* Each of func and shift is written at SS, TT and FF in its own
session, from the constraints without their board driver. In func, ``core_rst_n``
and the scan ports are false paths before ``write_timing_model``, because their
bounds in the SDC would otherwise turn into setup arcs against ``hclk``
(``core_rst_n`` read 94.7 ps of setup against ``hclk`` in a first try at SS). In
shift every port but the chain ports is left out the same way.
``write_timing_model`` gives an output its clock-to-output arcs whatever its
constraints, so the arcs of the outputs left out, and those that it gives
``core_clk_out`` from itself, are dropped from the file afterwards.

The first shift models held the case of ``scan_en`` on the port, as sign-off's
constraints do. Only 9 of the 16 scan inputs and 8 of the 16 scan outputs got
arcs, because OpenSTA passes no clock through an ICG whose SE is held at 1 and
the other chains run through gated registers. The shift sessions now put the
case on the scan flops' SE pins, as the flow's own shift repair does.

*Core-domain ports.* Liberty cannot time them, because the core clock enters the
block at no pin. ``flow/handoff/port_timing.tcl`` measures, one corner a session,
each port's setup and hold or clock to output against ``core_clk_out`` at its pin,
and ``make handoff-doc`` turns the three files into the tables of the integration
notes.

*SPEF.* It is read back against the hand-off netlist in sta::

   Found 755 unannotated drivers.
   drivers without parasitics: 755, of them with a load: 0
   handoff-spef: PASS

The 755 are the 21 AHB inputs that nothing reads and the open outputs of 734
dummy clock loads (``clkload*``).

Results
-------

The whole target ran in 26 minutes (25 min 50 s), one session at a time. A
timing session peaked at 2.1 GB (measured once, at SS, before the target was
assembled).

.. list-table::
   :header-rows: 1

   * - View
     - Earlier target
     - Reworked target
   * - abstract obstructions
     - the full box on 20 layers, notch included
     - the L on 20 layers, notch free
   * - abstract against the FFT placeholder
     - overlaps it on every layer
     - no overlap, 529 of 529 pins as in the database
   * - GDS outline layer
     - bounding box
     - the L
   * - Liberty
     - func at SS, TT, FF
     - func and shift at SS, TT, FF
   * - ports with timing
     - AHB, plus arcs from the SDC's bounds on ``core_rst_n`` and the hclk
       chain, and ``core_clk_out`` from itself
     - AHB (func models), all 16 chains (shift models), 392 core-domain ports
       (tables)
   * - SDC
     - func
     - func, shift and capture
   * - SPEF
     - copied
     - copied and read back against the netlist

The earlier column for the abstract and the Liberty comes from the same
commands run by hand on this database before the rework. The library check
reads all six models in OpenSTA and checks that each corner's clock-to-output
lies between its neighbours::

   func: pins with arcs at ss, tt, ff: 74, 74, 74
   shift: pins with arcs at ss, tt, ff: 32, 32, 32
   handoff-lib-check: PASS

.. list-table:: Core clock, from the PLL output
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - ``core_clk_out`` at its pin, early to late (ps)
     - 257.3 to 292.1
     - 214.7 to 242.7
     - 189.8 to 214.0
   * - mean core register arrival (ps)
     - 514.4
     - 404.4
     - 341.5
   * - core-domain ports with a timed path
     - 392 of 392
     - 392 of 392
     - 392 of 392

The figures of every view are in the integration notes, which take them from
this run.

Not run or not checked
----------------------

- The SPEF read into an openroad session on the database loses two names of one
  cloned clock gate of engine 1 (``clone_1_u_blind/u_engine_clock_gate_1/u_cell``
  and ``clonenet_1_u_blind/engine_clock[1]``), whose slashes the flow's writer
  leaves unescaped::

     [WARNING STA-1650] build/ref/6_final.spef line 553553, net clonenet_1_u_blind/engine_clock\[1\] not found.

  Read with the netlist, as the integrator reads it, every net with a load is
  annotated. The timing views and tables of this trial therefore time that one
  gated branch of engine 1 without its wire parasitics. Whether a scan chain
  starts or ends on that branch was not checked.
- The trial used the flow's SPEF. Sign-off extracts its own, and the record of
  build 2 gives the mean core register arrival as 553.2 ps at SS and 365.7 ps at
  FF on that extraction, where this trial reads 514.4 and 341.5 ps. The cause of
  the difference was not looked into, so the port tables may differ from what
  sign-off's extraction would give by some tens of ps.
- The GDS was not run through DRC or LVS again, and the abstract was not used
  for a chip-level placement or route beyond the read-back.
- The SDC views were written but not read back into a session of their own.
- Sign-off was not run on the hand-off views.
- The chain lengths were not counted.
