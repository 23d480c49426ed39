Integration notes
=================

``lundy_btr`` is delivered as one flat ASAP7 block with the sample-clock PLL
inside. The hand-off views are the GDS, an abstract LEF, a Liberty model and the
SDC of the block, the gate netlist and SPEF, and the PLL's own LEF, Liberty and
stub. None of the block's views has been built yet, so the figures marked "not
yet run" or "not yet measured" below are open, and they will be filled from the
first signed-off run.


Outline and pins
----------------

The block is an L whose outer box has an aspect of 1.6 to 1, with the northeast
corner notched by 40% of the width and 45% of the height for the FFT neighbour.
The planned core is about 351 x 220 um, and the final outline follows the first
synthesis as the specification derives it.

.. list-table::
   :header-rows: 1
   :widths: 28 46 26

   * - Edge
     - Ports
     - Layers
   * - Notch, both inner edges
     - RE ingress (``re_*``)
     - M4, M6 (vertical edge), M5, M7 (horizontal edge)
   * - West
     - Read port (``rd_*``), descriptors (``desc_*``)
     - M4, M6
   * - South
     - AHB (``ahb_*``), frame strobes (``frame_*``), ``hclk``, ``core_rst_n``,
       test, and ``pll_ref_clk`` and ``core_clk_out`` towards the southeast corner
     - M5, M7

Signals use M1 to M7, and M8 and M9 carry power only. The PLL sits in the
southeast corner inside a 5 um keep-out ring, with no cells and no signal wires on
M1 to M7 over the PLL or its ring except into its pins. Chip-level routing over
the block must follow the obstructions of the block's abstract LEF.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Port
     - Frequency
     - Notes
   * - ``pll_ref_clk``
     - 19.2 MHz
     - Feeds the PLL only. The PLL divides it by 5 and multiplies by 256.
   * - ``core_clk_out``
     - 983.04 MHz
     - The core clock after the test bypass mux, forwarded to the FFT neighbour,
       the demodulator and the timing unit, which clock the core-domain ports
       from it. It stays low while the PLL is out of lock.
   * - ``hclk``
     - 400 MHz
     - AHB fabric clock, asynchronous to the core clock
   * - ``test_clk``
     - 100 MHz
     - Scan clock for both trees in test mode

The core-domain port budgets count from the mean clock arrival at the block's
registers, so a neighbour needs the latency from ``core_clk_out`` to that mean to
align its own clock.

.. list-table:: Latency from ``core_clk_out`` to the mean register arrival
   :header-rows: 1

   * - Corner
     - Latency
     - Spread of the port registers about the mean
   * - SS (0.63 V, 100 C)
     - not yet measured
     - not yet measured
   * - TT (0.7 V, 25 C)
     - not yet measured
     - not yet measured
   * - FF (0.77 V, 0 C)
     - not yet measured
     - not yet measured

The port registers are held to 51 ps of the mean at every corner.


PLL pin timing
--------------

The PLL is a 40 x 40 um black box (40.032 x 40.014 um on the placement grid) with
every signal pin on M5 at its north edge. The figures below are those of the PLL
Liberty views at an input slew of 20 ps and a load of 11.52 fF.

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 28 12 12 12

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
     - Clock input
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

The time from the release of ``reset`` to ``lock`` rising is not modelled in the
views. ``lock`` is asynchronous to every clock. Inside the block it is
synchronized into hclk for ``STATUS.PLL_LOCK`` and it gates the core reset.
``reset`` comes from ``PLL_CTRL.RESET``, whose reset value is 0, so the PLL runs
once the hclk reset has acted, and a later hclk reset never stops it.


Supplies and IR drop
--------------------

VDD and VSS come from bumps on two 50 um lattices offset by half a pitch, each
bump a 16 um pad over the block's M9 straps. VDDA is a separate net at core
voltage with its own two bumps over the PLL and its keep-out ring. It feeds the
PLL's VDDA bars through its own M9 straps, and it must never be joined to VDD,
inside the block or on the chip. The PLL draws 2 mA on VDDA and 0.5 mA on VDD.

The limits below are the block's share, from its bumps to the cells at SS. The
drop of the package and the chip's own supply network comes on top of it and must
be budgeted at chip level.

.. list-table:: Static IR drop at SS
   :header-rows: 1

   * - Rail
     - Limit
     - Drop
   * - VDD
     - 3%, 18.9 mV
     - 1.64%, 10.4 mV
   * - VSS
     - 3%, 18.9 mV
     - 1.86%, 11.7 mV
   * - VDDA
     - 2%, 12.6 mV
     - 0.39%, 2.5 mV

The drop was taken by sign-off on route 2 (``runs/2026-12-23-signoff-2.rst``) at
the macro powers of the specification and at the activity of the testbench's
workload run. The SRAM macros have typical views only, so these figures are
estimates.


Reset sequence
--------------

#. At power-up, assert ``ahb_hresetn`` and ``core_rst_n`` together for at least
   8 hclk cycles with ``hclk`` running. This loads the reset configuration into
   the block's held copy, whether the PLL is locked yet or not.
#. Release ``ahb_hresetn`` synchronously to ``hclk``, as the AMBA AHB fabric
   does. The register file answers from the first cycle after the release.
#. Release ``core_rst_n``. The core leaves reset once the PLL is locked, takes
   its configuration over the handshake, and then raises ``re_ready``. ``hclk``
   must be running for this.
#. Software writes the configuration, sets ``CTRL.APPLY`` and waits until it
   reads 0. The configuration is used from the next frame strobe.

Either reset may later be asserted alone. ``core_rst_n`` alone clears the core
and leaves the register file and its configuration in place, and ``ahb_hresetn``
alone leaves the core running. When the PLL loses lock the core clock stops and
the core is reset, so the neighbours must treat a stopped ``core_clk_out`` as a
reset of their side of the core ports.


Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
within one clock tree, shifted at 100 MHz from ``test_clk`` with ``test_mode``
and ``scan_en`` at 1. ``test_mode`` must be static, and the PLL is bypassed while
it is 1. Chain lengths are not yet known, since the chains are stitched by
placement.
