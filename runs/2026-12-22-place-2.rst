Placement 2 and the first clock-tree attempts
=============================================

Placement with the ingress enable copy (commit "Keep a copy of the carrier
enables beside the ingress claim logic"). Timing is from OpenSTA on
``3_place.odb`` at the slow corner with placement parasitics, ideal clocks, 5%
derates and the functional SDC, before any timing repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement 1
     - Placement 2
   * - core WNS (ps)
     - -125.2
     - -47.7
   * - core TNS (ns)
     - -10.0
     - -3.70
   * - failing endpoints
     - 252
     - 194
   * - SLVT share
     - 26.5%
     - 25.9%
   * - utilization over the L core
     - 52.9%
     - 52.9%

The worst slack is now inside the 51 ps that the plan allows before routing.
The remaining failures run from ingress through the ring's combinational write
ready and arbiter into bank address and port registers (-47.7 ps), and inside
the demapper datapath (-29.6 ps)::

   -47.7   10 u_ingress -> u_ring/u_bank_5
   -43.9    9 u_ingress -> u_ring/u_bank_4
   -38.5   61 u_ingress -> u_ring/u_read_port
   -33.9   57 u_ingress -> u_ring/u_demap_port
   -29.6   41 u_demap/u_datapath -> u_demap/u_datapath

The flow's own metric reports a worst slack of -15.5 ns on a path from
``u_pll/clk_out`` through the unbuffered clock net into a survivor SRAM's clock
pin, which some maximum-delay bound catches before the tree exists. It is not a
data path; it is left open until the tree is built.

The clock tree could not be built. ``clock_tree_synthesis`` stops with signal 11
in ``cts::LatencyBalancer::balanceLatencies`` at ``odb::dbBTerm::getBBox``, right
after building the trees of the core root, its gated nets and hclk::

   [INFO CTS-0098] Clock net "bus_clk"
   Signal 11 received
    2# odb::dbBTerm::getBBox() in /usr/local/bin/openroad.bin
    3# cts::LatencyBalancer::balanceLatencies(int) in /usr/local/bin/openroad.bin

Taking the SRAM clock pins and then also the forwarded ``core_clk_out`` buffer
off the tree did not change it. Next attempts, in order: disable the
macro-register latency balancing (the SRAM pins are hung on the register tree
afterwards anyway), then look for the block terminal the balancer reaches (the
PLL's ``clk_out`` is a macro pin at the root, and ``pll_ref_clk`` and ``hclk`` are
ports on trees that the builder skips).

Not run: clock tree, timing repair, hold, routing, power and IR.
