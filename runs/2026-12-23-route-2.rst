Route 2: clean routing, test-mode hold, SRAM leaves and the ECO stage
=====================================================================

This build carries the fixes that sign-off 1 called for, all in the flow and the
constraints; the RTL did not change. Synthesis, placement, the tree and routing
ran with the flow of commit ac576b5, and the ECO and GDS with commit 898be9e
(and again with bd40c5e, see ``runs/2026-12-23-signoff-2.rst``).

What changed
------------

- PLL lanes and pin gaps of 168 nm (from the previous session), so M5 keeps
  its 72 nm from wide shapes at the PLL pins.
- A BUFx2 beside every scan port, added when the chains are stitched.
  ``buffer_ports`` runs before the chains exist, so chain 12's ports had been
  left without one.
- Each SRAM hangs on a leaf buffer of its own, a copy of the nearest register's
  leaf driver placed beside the SRAM's clock pin. Joined to a register leaf, the
  macro pins and the wire to them had pushed 20 clock pins over the 60 ps slew
  limit at TT.
- The clock muxes' select nets, constant in every mode and so never buffered,
  get an INVx3 and a buffer midway once the tree has moved the mux's OR gate to
  the tree's centre (230 um on the core mux, 114 um on the hclk mux)::

     Clock tree: u_core_clock_mux select net 230 um long, buffered midway
     Clock tree: u_hclk_mux select net 114 um long, buffered midway

- Hold is repaired a second time after the tree, in a session of its own with
  the shift constraints (``flow/shift_hold.tcl``). Under ``test_clk`` the hclk
  tree is reached about 340 ps before the core tree::

     Shift mode before repair
     worst slack min -332.29
     [INFO RSZ-0046] Found 388 endpoints with hold violations.
     [INFO RSZ-0032] Inserted 2725 hold buffers.
     Shift mode after repair
     worst slack min 15.00

- In shift and capture, the functional inputs count from the mean register
  arrival. In func, a chain that ends on the hclk tree is timed against hclk.
- The M8 and M9 mesh has 2 um straps every 12.5 um for each net, where it had
  1.6 um every 25 um. The bump lattice has ten rows, so each net has a row near
  the south SRAM row.
- A timing ECO on the routed database (``make eco``, ``flow/eco.tcl``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Notes
   * - clock tree, func repair
     - +2.3 (placement parasitics)
     - +15.0
     - 9,035 hold buffers
   * - clock tree, shift repair
     - not judged
     - -332.3 to +15.0 (shift)
     - 2,725 hold buffers
   * - global route
     - +0.1
     - +15.0
     - 818 more hold buffers, overflow 0 on every layer
   * - detailed route
     - -14.45 (extracted)
     - +1.07 (extracted)
     - 0 violations after 8 passes (37,431 after the first), 48 minutes on
       12 threads, 34.9 GB
   * - ECO
     - +2.34
     - +4.57
     - 3 threshold swaps for setup, 3 for hold

The detailed route reached no violation for the first time::

   [INFO DRT-0199]   Number of violations = 37431.
   [INFO DRT-0199]   Number of violations = 4546.
   [INFO DRT-0199]   Number of violations = 2827.
   [INFO DRT-0199]   Number of violations = 76.
   [INFO DRT-0199]   Number of violations = 3.
   ...
   [INFO DRT-0199]   Number of violations = 0.

The ECO
-------

The first ECO placed hold buffers, legalized them with every other cell
locked, and routed again. On a copy of the previous routed database its
detailed route took up the whole design again and stood at over a million
violations after 20% of its first pass, with 36 GB, so it was stopped and
dropped. The stage now swaps threshold flavours only. ASAP7's flavours of a
cell share its outline and pins, so no cell moves and no wire changes. Setup
goes first, by ``repair_timing`` with threshold swaps alone. Hold follows: the
cells of each path below 3 ps, nearest the endpoint first, move to the next
slower flavour where setup at every pin of the cell has 40 ps to spare.

On the previous routed database the ECO's extraction gave exactly sign-off's
figures (-3.97 ps setup, -4.30 ps hold), and a fresh session on its output read
+1.64 ps and +2.86 ps. Within the ECO's own session, the setup figure read after
the hold swaps was once about -1 ns, which the fresh session did not show, so
only a fresh session's figures count.

Not judged here: sign-off's figures, which are in the sign-off record that
follows.
