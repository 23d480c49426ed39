Clock tree 1: the crash, blanket exceptions and PLL pin access
==============================================================

Three faults stood between the placed database and global routing. Each was
found by reading the logs and the timer's paths, and each fix is a commit of
its own.

Tree builder crash
------------------

``clock_tree_synthesis`` stopped with signal 11 in its latency balancing. The
balancer asks the root net for its driving pin and, failing that, for its port.
The root is ``pll_clk``, driven by the PLL's ``clk_out``, which the PLL abstract
declares ``USE CLOCK``. odb skips clocked pins when it looks for a net's driver,
so the net had neither and the balancer dereferenced a missing port::

   NET pll_clk firstOutput=NULL bterm=NULL iterms=2

``flow/cts_pre.tcl`` now takes the pin as a signal pin while the tree is built,
and ``flow/cts_post.tcl`` sets it back. The tree builds in 23 s, with 5,459
flops on the free core tree, 1,263, 2,339 and 2 x 2,545 behind the four clock
gates, and 227 on hclk. The SRAM clock pins are hung on the nearest leaf
afterwards, as before.

Blanket exceptions after the scan swap
--------------------------------------

The first tree showed 189 setup misses down to -345 ps on the read-port inputs,
all in the path group ``path delay``. The floorplan stage had written the
crossing bound as ``set_max_delay -ignore_clock_latency -from [get_clocks core]``
with no endpoint list, and ``set_false_path -hold -from [get_clocks core]`` with
none either. The scan swap destroys and recreates every flop, so the timer's
exceptions lost the pins they named. Every core path was then bounded by one
period with no hold check, and the flow repaired hold on 31 endpoints only.
``flow/scan_swap.tcl`` now clears the timer and reads the functional SDC again
after the swap. The written SDC has its endpoint lists back.

With hold now seen on core, the repair stalled at -480 ps on the scan inputs.
The functional SDC counted them from the ideal edge, so each first flop of a
chain read a hold miss of a whole tree latency. They now count from the mean
register arrival like every other port.

After the tree, before and after repair (slow corner for setup, both corners for
hold, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree
     - After repair
   * - setup WNS core (ps)
     - -74.4
     - -0.2
   * - failing setup endpoints
     - 243
     - 1
   * - hold WNS (ps)
     - -175 (register paths), -520 (scan inputs, old SDC)
     - +12.0
   * - hold buffers
     -
     - 8,487 (+2.4% area)

The tree is not balanced across the gated branches. The latency balancer added
no delay buffers, and the worst pair reads 355 ps of setup skew (615 ps at a
Viterbi engine flop against 254 ps at its clock gate). The hold buffers are
mostly on scan paths between branches and on SRAM inputs.

For this tree the synth stage's stamp was written by hand after the scan-port
change, since only the constraints had changed. That shortcut hid the next
fault, below, and is not used for the runs that follow.

PLL pin access
--------------

Global routing stopped at pin access::

   [ERROR DRT-0073] No access point for u_pll/ref_clk (lundy_pll).

The detailed router reaches a macro pin only through a via. The PLL abstract
obstructed M6 over the whole macro and M4 below it, and the keep-out added its
own M6 obstruction, so no M5 pin could take a via. Removing the keep-out's M5
and M6 obstructions in a scratch copy did not help, which put the cause in the
abstract. A small scratch design with the PLL alone and the keep-out's
obstructions reproduced the error with the old abstract and passed pin access
with one that leaves M6 open over the pin strip (the top 0.432 um).

The abstract now does so, the keep-out's M6 obstruction leaves the same strip
open, and the project's keep-out checks allow M6 shapes of a PLL net inside
it. The first rebuild still failed, because the database takes the abstract
at the synth stage, while the flow listed the LEF as a floorplan input and the
synth stamp had been written by hand. The LEF is now an input of the synth
stage, and the run recorded next is rebuilt from there.

Not run here: global and detailed routing, sign-off.

Global routing over the PLL lanes
---------------------------------

With pin access passing, global routing used 17% of the routing resources but
kept 58 overflows after 30 extra iterations, every one of them in the gcells of
the M5 lanes above the PLL (y = 42.18 to 45.03 um), each on a PLL net with a
capacity of 0::

   violation type: Vertical congestion
     srcs: net:net283
     comment: capacity:0 usage:1 overflow:1

A lane was 72 nm wide around its track, so once the router added spacing to the
obstructions on both sides the track counted as blocked. On a scratch copy of the
failed database with the lanes widened to 120 nm, pin access found every PLL pin
and global routing ended with no overflow (M5 at 9.2%, M6 at 19.3%). The lanes
are now 120 nm wide, which still leaves no second track for another net, and the
floorplan and every later stage are rebuilt with them.

The rebuild placed slightly differently (8,759 hold buffers after the tree). Its
global route ended with no overflow, the busiest layer being M2 at 31.4%, and no
antenna violation. The repair at global route added 20 setup and 1,143 hold
buffers and left setup at +0.6 ps and hold at +1.4 ps, with 16,206 um2 of cells
(137,643 instances) and 10 nets over the slew limit by up to 1.7 ps. These are
ORFS's figures with global-route parasitics, not sign-off's.
