Power and area by group
=======================

Before any power or area recovery we split the power that sign-off reports into
the groups that the levers act on. ``scripts/power_split`` reads sign-off's
per-instance power report (``power/instances.tsv``: internal, switching and
leakage of every leaf instance on the locked workload at SS) and the final
database, and puts each cell into exactly one group. It adds each macro's figure
from the specification (``[power.macro_mw]``) to the macro's own Liberty figure,
as sign-off does, and fails unless the table adds up to the report.

The figures below come from the release run from an empty build folder
(``runs/2026-12-24-release-1.0.1-run.rst``, checkout of commit 8759b84), whose
``power`` check read 124.2 mW, as sign-off 6 did::

   scripts/power_split --tsv build/signoff/lundy_btr/power/instances.tsv \
     --odb build/flow/results/asap7/lundy_btr/base/6_final.odb --out build/power_split
   Report total 77.0241 mW, macro figures 47.1750 mW, together 124.1991 mW; the table sums to 124.1991 mW.
   POWER SPLIT PASS: 124.1991 mW in 27 groups

That database did not pass sign-off (one hold miss in shift at FF), so these are
the figures of the candidate, not of a release.

Groups
------

.. list-table:: Power at SS on the workload (mW) and standard-cell area (um2)
   :header-rows: 1

   * - Group
     - Cells
     - Area
     - Internal
     - Switching
     - Leakage
     - Macro figure
     - Total
   * - fakeram_256x128 (ring banks)
     - 16
     - (macro)
     - 42.27
     - 0.04
     - 2.06
     - 40.00
     - 84.37
   * - fakeram7_256x32 (soft buffers)
     - 4
     - (macro)
     - 10.56
     - 0.00
     - 0.52
     - 3.20
     - 14.28
   * - fakeregfile_128x64 (survivor memories)
     - 2
     - (macro)
     - 0.62
     - 0.00
     - 0.26
     - 2.40
     - 3.28
   * - lundy_pll
     - 1
     - (macro)
     - 0.00
     - 0.01
     - 0.00
     - 1.58
     - 1.58
   * - clock tree buffers (``clkbuf_*``, ``clkload*``)
     - 1,738
     - 537.2
     - 4.71
     - 2.60
     - 0.14
     -
     - 7.46
   * - clock balance buffers (``clkbal_*``)
     - 851
     - 62.8
     - 0.51
     - 0.36
     - 0.01
     -
     - 0.88
   * - clock gates and clock muxes
     - 16
     - 2.7
     - 0.01
     - 0.01
     - 0.00
     -
     - 0.03
   * - hold buffers (``hold*``)
     - 11,098
     - 809.0
     - 0.16
     - 0.08
     - 0.01
     -
     - 0.26
   * - buffer ECO cells (``ecobuf_*``)
     - 28
     - 2.2
     - 0.00
     - 0.00
     - 0.00
     -
     - 0.00
   * - registers
     - 14,367
     - 5,236.8
     - 6.24
     - 0.17
     - 0.35
     -
     - 6.76
   * - logic of ``u_blind``
     - 34,328
     - 3,362.2
     - 0.14
     - 0.14
     - 0.84
     -
     - 1.12
   * - logic of ``u_ring``
     - 11,557
     - 1,072.4
     - 0.36
     - 1.28
     - 0.50
     -
     - 2.14
   * - logic of ``u_ingress``
     - 5,178
     - 455.2
     - 0.36
     - 0.40
     - 0.08
     -
     - 0.85
   * - logic of ``u_demap``
     - 21,752
     - 2,172.4
     - 0.07
     - 0.08
     - 0.42
     -
     - 0.57
   * - logic of ``u_detect``
     - 9,798
     - 1,016.4
     - 0.09
     - 0.11
     - 0.19
     -
     - 0.39
   * - logic of ``u_tracker``, ``u_cfg_cdc``, ``u_ahb_regs``, reset sync
     - 7,375
     - 678.0
     - 0.00
     - 0.00
     - 0.16
     -
     - 0.16
   * - top-level port, repair and other buffers, ties
     - 1,255
     - 118.7
     - 0.03
     - 0.04
     - 0.02
     -
     - 0.09
   * - Sum
     -
     -
     - 66.15
     - 5.30
     - 5.57
     - 47.18
     - 124.20

Leakage of the standard cells by threshold class: SLVT 2.04 mW (65,635 cells,
6,745 um2), LVT 0.61 mW (115,996 cells), RVT 0.08 mW (140,363 cells), fillers and
taps included in the counts. The standard cells without the physical-only ones
take 15,526 um2.

The macro rows come from lines such as these of the report (watts)::

   u_ring/u_bank_14/u_ram/u_macro   fakeram_256x128   0.0026418  4.6e-06  0.0001289  0.0027753
   u_blind/u_soft_buffer_2/u_macro  fakeram7_256x32   0.0026402  0         0.0001289  0.0027691
   u_blind/u_engine_1/u_survivor/u_macro  fakeregfile_128x64  0.000309  1e-07  0.0001289  0.000438

What the table says
-------------------

The macros take 103.5 mW of the 124.2 mW. Of that, 47.2 mW are the
specification's figures and 56.3 mW the SRAM views' own Liberty power, which
sign-off adds on top. Every SRAM draws the same 2.64 mW of internal power,
whether the workload uses it or not (the four soft buffers, which switch no data
pin, read the same as the ring banks), so it is the power of the clock pin at
983.04 MHz. The standard cells and the clock tree take the other 20.7 mW: the
tree 8.4 mW, the registers 6.8 mW (mostly clock-pin power), the logic about 5 mW,
and the 11,098 hold buffers only 0.26 mW.

The levers therefore rank as follows, with what each could give at most:

- Clocks of idle SRAMs. Stopping a macro's clock while it is not accessed
  removes its clock-pin power for that time, up to 2.64 mW each, 53 mW for all
  20 SRAMs. This is an RTL change (a ``btr_clock_gate`` ahead of each SRAM
  wrapper's clock, enabled by its access) and a change of the clock structure.
  Note that this power is the SRAM views' estimate, not a figure of the
  specification.
- Gating the ungated register branch, which cuts register clock-pin power and
  the tree below the new gates, up to a few mW of the 15.1 mW of tree and
  registers.
- Leakage: SLVT cells leak 2.0 mW, so swapping those with setup spare to LVT or
  RVT can give at most about 2 mW.
- Hold buffers: halving them saves about 0.13 mW and 400 um2, so that target is
  an area and count target, not a power one.
- Wires: switching power of all logic is 5.3 mW, 1.3 mW of it in ``u_ring``, so
  placement of ``u_blind`` is worth little power.

Not done here: none of the levers was tried. The split of the registers' clock-pin
power from their other internal power was not made (the report gives one figure a
cell).
