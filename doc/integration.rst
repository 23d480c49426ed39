Integration notes
=================

``lundy_btr`` is one flat ASAP7 block with the sample-clock PLL inside. It takes
RE bursts from the FFT and channel-estimation neighbour, serves the demodulator's
read port and descriptors, and is configured over AHB-Lite. The neighbours clock
their core-domain ports from ``core_clk_out``, the block's own core clock, which
the PLL makes from a 19.2 MHz reference.

The figures here come from the signed-off database of the mended RTL and from
its whole sign-off run (*Clock-pin slew buffers within the limit only* in the
run records, made on an earlier build machine), unless a figure names another
run.


Hand-off views
--------------

``make handoff`` writes every view into ``build/handoff`` from one routed
database (``HANDOFF_ODB``, by default the flow's ``6_final.odb``, with the GDS and
SPEF of the same run). Make stops when an input or an output is missing or empty,
or when a check fails or cannot run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - File
     - Contents and check
   * - ``lundy_btr.gds``
     - The flow's routed layout with filler, decap and tap cells. The platform
       has no metal density fill, so none is added. The SRAMs
       (``fakeram_256x128``, ``fakeram7_256x32``, ``fakeregfile_128x64``) and
       ``lundy_pll`` are empty cells that the integrator replaces with the real
       layouts. The outline layer (235/0) carries the L, where the flow writes
       the bounding box. The script checks that the layout fills the abstract's
       box, that no shape lies in the notch and that no other cell is empty.
       ``make handoff-gds-decks`` runs sign-off's DRC and LVS on this file
       itself; on the signed-off database of the mended RTL both passed (DRC 3
       of 3, LVS 7 of 7 items).
   * - ``lundy_btr.lef``
     - Abstract from ``write_abstract_lef``, with every obstruction cut to the L.
       Pins are on their routed layers and shapes, supplies as the M9 straps.
       Read back by ``make handoff-lef-check`` (see `Abstract read-back`_).
   * - ``lundy_btr_ss.lib``, ``_tt``, ``_ff``
     - Timing model in functional mode, one corner a session
   * - ``lundy_btr_shift_ss.lib``, ``_tt``, ``_ff``
     - Timing model in scan shift, one corner a session
   * - ``lundy_btr.v``
     - Gate netlist without supply pins and without the physical-only cells
   * - ``lundy_btr.spef``
     - The flow's final extraction (OpenRCX with the platform's rules and the
       kit's via resistances). ASAP7 has one RC set, so this one file serves the
       SS, TT and FF views alike. On the release 1.0.1 candidate its values equal
       sign-off's extraction at all three corners; sign-off writes the same names
       with plain slashes under its own divider. It is read back against the
       netlist: every name must be found, and a driver without parasitics is
       allowed only where its net has no load. ``make
       handoff-spef-check-broken`` renames one net in a copy
       (``tests/cases/spef_broken.py``) and passes only if the check fails.
   * - ``lundy_btr_func_ss.sdc``, ``_tt``, ``_ff``, and the same for
       ``shift`` and ``capture``
     - The constraints of each mode at each corner, written whole, board driver
       (BUFx2) and 10 fF loads included, from an OpenSTA session on the
       hand-off netlist, SPEF and the corner's Liberty. The port delays refer to
       the clock pin of the register nearest the mean arrival at that corner
       (``-reference_pin``), so each corner has its own file. Read back by
       ``make handoff-sdc-check`` (see `Constraints read-back`_).
   * - ``lundy_btr_core_ports_ss.csv``, ``_tt``, ``_ff``
     - Setup, hold and clock-to-output of every core-domain port against
       ``core_clk_out`` (see `Core-domain ports`_)
   * - ``lundy_pll.lef``, ``lundy_pll_ss.lib``, ``_tt``, ``_ff``, ``lundy_pll_model.sv``
     - The PLL views, as written by hand (see `PLL`_)

The timing models are written from the constraints without their board driver.
``write_timing_model`` would count that driver into every arc, and the chip
brings its own.


Constraints read-back
~~~~~~~~~~~~~~~~~~~~~

``make handoff-sdc-check`` reads each hand-off SDC at SS, TT and FF in a fresh
OpenSTA session on the hand-off netlist, the corner's Liberty and the SPEF, and
reads the project's own SDC of the mode the same way beside it. It fails when the
hand-off SDC names an object that the netlist lacks, leaves a clock ideal, leaves
unconstrained an endpoint that the project's SDC constrains, or gives a worst
setup or hold more than 0.5 ps from the project's SDC. ``make
handoff-sdc-check-broken`` feeds it a functional SDC with the read port's output
delays removed and a load on a port that does not exist (made by
``tests/cases/sdc_broken.py``), and passes only if the check fails on both.

Note that the kit's ICG cells pass no rising clock edge in OpenSTA while their
scan enable is held at 1. The shift SDCs therefore hold the SE pins of the scan
flops at 1 instead of the ``scan_en`` port, as the flow's own hold repair and the
shift models do. Held at the port, the case left 8,679 scan inputs behind the
clock gates untimed in an OpenSTA session on the clock-tree database (a trial of
the scripts), and 6 endpoints with the case on the flops.


Outline and pins
----------------

The die is an L in a box of 389.664 x 243.540 um, with the northeast corner
notched from (234.144, 134.190) to (389.664, 243.540). The notch is
155.520 x 109.350 um (39.9% of the width and 44.9% of the height, snapped to the
rows and the M5 grid), and the L covers 77,892.7 um2. Nothing of the block lies in
the notch on any layer, so the FFT neighbour can be placed there against the two
inner edges.

.. list-table:: Signal pins by edge and layer
   :header-rows: 1
   :widths: 22 46 16 16

   * - Edge
     - Ports
     - Layers
     - Pins
   * - West
     - Read port (``rd_*``), descriptors (``desc_*``)
     - M4, M6
     - 93, 92
   * - Notch, west-facing edge (x = 234.144)
     - RE ingress (``re_*``)
     - M4, M6
     - 41, 41
   * - Notch, south-facing edge (y = 134.190)
     - RE ingress (``re_*``)
     - M5, M7
     - 60, 60
   * - South
     - AHB (``ahb_*``), frame strobes (``frame_*``), ``hclk``, ``core_rst_n``,
       test and scan ports, and towards the southeast corner ``test_clk``
       (x = 312.6), ``core_clk_out`` (328.9) and ``pll_ref_clk`` (331.3)
     - M5, M7
     - 70, 69

Each pin is a 0.24 um stub on a routing track at the block edge. Signals use M1
to M7, and M8 and M9 carry power only. The PLL sits in the southeast corner at
(347.472, 2.160) inside a keep-out from (342.424, 0) to (389.664, 47.174), which
has no cells and no signal wires on M1 to M7 except the lanes into the PLL pins.
The abstract obstructs the whole L on every layer, so chip-level routing cannot
cross the block.

Abstract read-back
~~~~~~~~~~~~~~~~~~

``make handoff-lef-check`` reads the abstract into a scratch top with the
technology LEF and a placeholder of the FFT neighbour, a block of exactly the
notch's size obstructed on M1 to M9, placed at the notch corner. It takes the
notch and the list of ports from the database, not from the LEF. It fails when an
obstruction or a pin of the block overlaps the placeholder, when a routing layer
leaves part of the L unobstructed, or when a port of the database is missing from
the LEF or differs in direction, use, layer or shape. ``make
handoff-lef-check-broken`` feeds it an abstract with full-box obstructions and one
pin left out (made by ``tests/cases/abstract_full_box.tcl``), and passes only if
the check fails on both.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Port
     - Frequency
     - Use
   * - ``pll_ref_clk``
     - 19.2 MHz
     - Reference of the PLL and nothing else. The PLL divides it by 5 and
       multiplies by 256.
   * - ``core_clk_out``
     - 983.04 MHz
     - The core clock after the test bypass mux and its own buffer, forwarded to
       the FFT neighbour, the demodulator and the timing unit. It stays low while
       the PLL is out of lock.
   * - ``hclk``
     - 400 MHz
     - AHB clock, asynchronous to the core clock
   * - ``test_clk``
     - 100 MHz
     - Drives both trees through the bypass muxes while ``test_mode`` is 1

Inside the block the core clock is defined at the PLL output (``u_pll/clk_out``),
and its phase against ``pll_ref_clk`` is not modelled, so no timing relates the
two. ``core_clk_out`` leaves the tree at its root, well before the clock reaches
the block's registers, and the core-domain port budgets of the block count from
the mean register arrival. A neighbour that clocks its port registers from
``core_clk_out`` must therefore delay its own clock by the latency from
``core_clk_out`` to that mean (first table under `Core-domain ports`_), or meet
the hold requirements as they stand.


Port timing
-----------

.. list-table:: Where each port group is timed
   :header-rows: 1
   :widths: 24 14 62

   * - Ports
     - Clock
     - Timing
   * - ``ahb_*`` in use
     - ``hclk``
     - Liberty, functional models: setup and hold of the inputs, clock to output
       of ``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, all against
       ``hclk``
   * - ``ahb_hburst``, ``ahb_hprot``, ``ahb_hmastlock``, ``ahb_htrans[0]``,
       ``ahb_hwdata[31:20]``
     - none
     - No load in the netlist, so no timing. They may be left as the fabric
       drives them.
   * - ``re_*``, ``rd_*``, ``desc_*``, ``frame_*``
     - core
     - Tables below and ``lundy_btr_core_ports_*.csv``. Liberty cannot carry
       them (see below).
   * - ``scan_in``, ``scan_out``
     - ``test_clk``
     - Liberty, shift models: setup and hold of ``scan_in`` and clock to output of
       ``scan_out`` against ``test_clk``. In functional mode they are idle and
       have no arcs.
   * - ``core_rst_n``
     - none
     - Asynchronous. Inside the block it reaches only the reset synchronizers,
       bounded to one core period. No arc.
   * - ``test_mode``, ``scan_en``
     - none
     - Static in every mode, no arc
   * - ``hclk``, ``pll_ref_clk``, ``test_clk``
     - own
     - Clock pins of the models
   * - ``core_clk_out``
     - core
     - Latency in the table below. The models give it no arc.

The core-domain ports are timed inside the block against the core clock at the
PLL output. A Liberty timing arc is relative to a clock input pin of the cell,
and the core clock enters at no pin. The only pin that carries it is the output
``core_clk_out``, which Liberty cannot use as the reference of a setup, hold or
clock-to-output arc. ``write_timing_model`` gives these ports no arcs and gives
``core_clk_out`` arcs from itself, which the hand-off drops. Their timing is
therefore given against ``core_clk_out`` at its pin, per bus and corner below and
per bit in the CSV files.

Core-domain ports
~~~~~~~~~~~~~~~~~

Setup is the time before the next rising edge of ``core_clk_out`` at its pin by
which an input must be valid, and hold the time after the same edge for which it
must stay. A negative setup means the input may change that long after the next
edge. Clock to output runs from the edge of ``core_clk_out`` at its pin to the
output pin, early to late. Each bus shows its worst bit. The input figures are
referred to the input of the BUFx2 that sign-off's constraints put before each
pin, so they include that buffer's delay into the pin. The figures include the
block's clock uncertainty, so the chip adds only its own.

For example, a neighbour that launches an input from a register clocked exactly
at the block's mean register arrival has the hold requirement of that input
reduced by the latency from ``core_clk_out`` to the mean, and its launch comes
that much later in the cycle, so the same amount is taken from its setup time.

.. include:: port_timing.inc


Resets
------

At power-up:

#. Assert ``ahb_hresetn`` and ``core_rst_n`` together for at least 8 hclk cycles
   with ``hclk`` running. This loads the reset configuration into the block's held
   copy, whether the PLL is locked yet or not.
#. Release ``ahb_hresetn`` synchronously to ``hclk``, as the AHB fabric does. The
   register file answers from the first cycle after the release.
#. Release ``core_rst_n``. The core leaves reset once the PLL is locked, takes
   its configuration over the handshake and only then raises ``re_ready``.
   ``hclk`` must be running for this.
#. Software writes the configuration, sets ``CTRL.APPLY`` and polls until it
   reads 0. The configuration takes effect at the next frame strobe.

Either reset may later be asserted alone. ``core_rst_n`` alone clears the core,
and ``re_ready``, ``rd_req_ready``, ``rd_rsp_valid`` and ``desc_valid`` stay low
until the core has left reset and captured its configuration again. Requests
accepted before the reset get no response. The register file and its
configuration stay as they are. ``ahb_hresetn`` alone returns the register file
to its reset values, keeps ``ahb_hreadyout`` high with OKAY responses and
ignores transfers during the reset, and leaves the core running on the
configuration it last captured. While the PLL is locked the core enters and
leaves reset at the third core edge after ``core_rst_n`` changes. When the PLL
loses lock the core clock stops low and the core is reset, so a stopped
``core_clk_out`` must be treated as a reset of the core ports. The full
behaviour is in *Ports and registers*, section Resets.


Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
stitched by placement, each within one clock tree. One chain is on the hclk tree
(its ``scan_in`` bit is timed against ``hclk`` in the functional constraints) and
15 on the core tree. The chain lengths of this database were not counted for the
hand-off. ``SDFHx1`` has only an inverted output, so a chain can invert.
The modes are:

.. list-table::
   :header-rows: 1
   :widths: 16 14 12 58

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Use
   * - func
     - 0
     - 0
     - Normal operation from the PLL and ``hclk``
   * - shift
     - 1
     - 1
     - Chains shift at 100 MHz from ``test_clk`` on both trees, with the PLL
       bypassed and every clock gate open
   * - capture
     - 1
     - 0
     - One ``test_clk`` pulse captures the functional logic, both trees on that
       clock

``test_mode`` must be static in every mode. In shift the tester holds the
functional inputs and ignores the functional outputs, and in capture it applies
and strobes them, each within one test period. The shift models carry the chain
ports, and the capture configuration has its own SDC but no model, since its paths
are functional paths on the test clock.


PLL
---

The PLL is a black box from the clocking team, 40 x 40 um (40.032 x 40.014 um
on the placement grid), with every signal pin on M5 at its north edge and its
supplies as M8 bars (VSS at y = 4.0 and 22.0 um, VDD at 10.0 and 28.0 um, VDDA at
16.0 and 34.0 um, 1.6 um wide). We wrote its views for the block's flow.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Models, and leaves out
   * - ``lundy_pll.lef``
     - Outline, pins and supply bars, and obstructions on M1 to M7 over the whole
       box, except a strip along the north edge on M5 and M6 where M5 reaches
       each pin. It has no antenna data.
   * - ``lundy_pll_ss.lib``, ``_tt``, ``_ff``
     - Pin capacitance, the arc from ``ref_clk`` to ``clk_out`` and the arc from
       ``reset`` to ``lock`` falling, at 0.63 V 100 C, 0.7 V 25 C and 0.77 V 0 C.
       It leaves out lock time, jitter, duty cycle, the phase of ``clk_out``
       against ``ref_clk`` and every power figure (leakage 0).
   * - ``lundy_pll_model.sv``
     - Behaviour for simulation: ``clk_out`` at ``ref_clk`` x ``div_fb`` /
       ``div_ref``, held low until ``lock``, lock after 8 reference cycles out of
       reset, and lock and clock lost at once when ``reset`` rises or is unknown.
       It leaves out the loop dynamics, jitter and any frequency error.

The figures below are those of the PLL Liberty at an input slew of 20 ps and a
load of 11.52 fF.

.. list-table:: PLL pin timing
   :header-rows: 1
   :widths: 18 8 14 24 12 12 12

   * - Pin
     - Dir
     - Capacitance
     - Timing
     - SS
     - TT
     - FF
   * - ``ref_clk``
     - in
     - 1.2 fF
     - Clock input, 19.2 MHz
     -
     -
     -
   * - ``clk_out``
     - out
     - up to 368.64 fF
     - ``ref_clk`` to ``clk_out``
     - 24.7 ps
     - 18.2 ps
     - 15.0 ps
   * - ``reset``
     - in
     - 0.6 fF
     - Asynchronous, active high
     -
     -
     -
   * - ``lock``
     - out
     - up to 92.16 fF
     - ``reset`` to ``lock`` falling
     - 172.7 ps
     - 124.9 ps
     - 101.0 ps
   * - ``div_ref[2:0]``, ``div_fb[8:0]``
     - in
     - 0.6 fF
     - Static, tied to 5 and 256
     -
     -
     -

The block's constraints do not use the ``ref_clk`` arc, because the core clock
is created at ``clk_out``. The rise of ``lock`` after the release of ``reset`` is
not in the views. ``lock`` is asynchronous to every clock: it is synchronized
into ``hclk`` for ``STATUS.PLL_LOCK`` and it gates the core reset. ``reset``
comes from ``PLL_CTRL.RESET``, whose reset value is 0, so the PLL runs once the
hclk reset has acted and a later hclk reset never stops it. The dividers are
tied, so they are static while the PLL is in reset, as the clocking team
requires. The PLL's cell derates are twice the logic's (10%), since its views are
a model.


Supplies and IR drop
--------------------

VDD and VSS come from bumps on two 50 um lattices offset by half a pitch in both
directions, each bump a 16 um pad over the block's M9 straps. VDDA is a separate
net at core voltage with its own two bumps over the PLL and its keep-out. It
feeds the PLL's VDDA bars through its own M9 straps, and it must never be joined
to VDD, inside the block or on the chip. The abstract gives all three as M9
pins.

The static drop was taken at SS (0.63 V) with these loads:

.. list-table::
   :header-rows: 1

   * - Load
     - Assumed
   * - PLL
     - 2.5 mA (1.575 mW at 0.63 V) on each of VDDA, VDD and VSS, which covers the
       specified 2 mA on VDDA and 0.5 mA on VDD
   * - 16 x 256x128 SRAM
     - 2.5 mW each
   * - 4 x 256x32 SRAM
     - 0.8 mW each
   * - 2 x 128x64 two-port SRAM
     - 1.2 mW each
   * - Logic
     - the power at the activity of the testbench's workload run

.. list-table:: Static IR drop at SS, sign-off run of the mended RTL
   :header-rows: 1

   * - Rail
     - Limit
     - Drop
   * - VDD
     - 3%, 18.9 mV
     - 1.60% (10.1 mV), beside the forwarded-clock buffer
   * - VSS
     - 3%, 18.9 mV
     - 1.89% (11.9 mV), beside the core clock's root buffer
   * - VDDA
     - 2%, 12.6 mV
     - 0.39% (2.48 mV), at the PLL

The limits are the block's share, from its bumps to its cells. The drop of the
package and of the chip's own supply network comes on top and must be budgeted
at chip level.


What rests on estimates
-----------------------

The SRAM Liberty views are typical only, and the SRAMs and the PLL carry 10% cell
derates instead of 5% for that reason. Every timing figure of a path through an
SRAM is therefore an estimate, the ring's read path among them. The port tables
are not, since every core-domain port is registered at the boundary and the core
clock is defined at the PLL output, after the model. The IR drop and the block's
power (70.2 mW in the sign-off run of the mended RTL) rest on the macro powers above and on the macros'
abstracts, so they are estimates too. The GDS holds no SRAM or PLL layout, so DRC
and LVS of the block cover its own cells and wiring and take the macros by their
LEF views only.

The chip must time, with the block's models and tables:

- the AHB ports against ``hclk`` and the chain ports against ``test_clk``, from
  the Liberty models,
- the core-domain ports against ``core_clk_out``, from the tables, with its own
  clock's latency from ``core_clk_out``,
- ``core_rst_n`` as an asynchronous reset, and ``ahb_hresetn`` as an
  asynchronous assertion (within one hclk period, no hold) with its release
  timed as an AHB input on ``hclk``,
- the PLL reference's quality, which the views do not model.
