First synthesis at 64 ACS units
===============================

The first synthesis of the full RTL ran through the flow's Yosys step at the slow
corner (LVT, RVT and SLVT libraries, ``-noabc``, empty adder map, hierarchy kept),
with ``ACS_UNITS`` = 64 in ``lundy_pkg``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells in the netlist
     - 130,925
   * - Buffers
     - 12,768
   * - Tie cells
     - 22
   * - Logic cells (buffers and ties aside, 23 macros included)
     - 118,135
   * - Flip-flops
     - 15,616
   * - Cell and macro area
     - 41,511 um2 (macros 26,038 um2)

The largest units were the blind decoder (6,590 um2 of cells, of which the two
64-state trellises took 4,400), the demapper (3,880 um2), the ring logic (2,300
um2) and the detector (1,510 um2). Every unit came out above its planned size,
because the plan counted generic gates and ASAP7 maps the same logic to more and
smaller cells, and because the unit designs needed more state than planned (the
detector's complex correlation, the demapper's beat FIFO and two-port estimates).

The plan sets ``ACS_UNITS`` after the first synthesis to come nearest 50,000 cells.
Every setting from 16 to 64 stays above it, so it is set to 16, the smallest. The
blind decoder's unit bench then gives 4,621 cycles for 24 candidates, which scales
to 1,155 cycles at 64 units against the 2,000-cycle goal.
