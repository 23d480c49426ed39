Placement 1: configuration enables on the ring's write path
===========================================================

First placement of the full design at ``ACS_UNITS`` = 16, on the L floorplan
(389.664 x 243.540 um outer box, notch corner at 234.144, 134.190), with scan flops
swapped in and 16 chains stitched (15 core chains of 942 to 943 flops, one hclk
chain of 227). Timing is from OpenSTA on ``3_place.odb`` at the slow corner with
placement parasitics, ideal clocks, 5% derates and the functional SDC.

Synthesis gave 113,644 cells, of which 100,837 are logic cells with buffers and
ties aside, and 14,371 flops. The L core holds them at 52.9% utilization.

.. list-table::
   :header-rows: 1

   * - Clock
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - core
     - -125.2
     - -10.0
     - 252
   * - hclk
     - +508.9
     - 0
     - 0

Grouped by start and end unit, the failing endpoints were::

   -125.2    9 u_cfg_cdc -> u_ring/u_bank_0
    -98.8   76 u_cfg_cdc -> u_ring/u_read_port
    -88.8    8 u_cfg_cdc -> u_ring/u_bank_1
    -53.1   59 u_cfg_cdc -> u_ring/u_demap_port
    -34.2   14 u_ingress -> u_detect
    -30.9   26 u_demap/u_datapath -> u_demap/u_datapath

The worst path starts at a carrier enable in the configuration register, which
placement puts in the south strip, crosses to ingress (238 ps with two long-wire
buffers), runs through the claim logic into the ring's combinational write-ready,
the bank arbiter (three buffers at fanouts 29, 7 and 11) and ends at a bank
address register::

     2   63.8   63.8 ^ u_cfg_cdc/cfg[69]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_L)
     1   40.5  149.3 v u_ingress/place15393/Y (BUFx6f_ASAP7_75t_L)
     3   18.7  344.5 v u_ingress/_10205_/Y (INVx3_ASAP7_75t_R)
     2   55.8  507.2 ^ u_ring/u_write/_3769_/Y (OR2x2_ASAP7_75t_SL)
    29   91.5  757.8 v u_ring/u_arbiter/place12045/Y (BUFx2_ASAP7_75t_L)
    11  116.1  966.9 v u_ring/u_arbiter/place12043/Y (BUFx5_ASAP7_75t_L)
          0.0 1083.6 ^ u_ring/u_bank_0/address_q[7]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
              -125.2   slack (VIOLATED)

Fix: ingress keeps its own copy of the four carrier enables, loaded by the same
strobe and from the same pending value as the configuration register, so the
claim logic starts from a local flop and a configuration switch still takes
effect in the same cycle everywhere. The bench passes unchanged with it. The
ingress-to-detector and demapper paths are within the 51 ps placement margin and
are left to timing repair after the clock tree.

Not judged in this run: hold (the tree is not built; the fast corner showed -11.7
ps at SRAM address pins before any repair), routing congestion, and power.
