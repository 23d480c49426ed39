Release 1.0.1 run
=================

Release 1.0.1 was built from a clean clone of commit bd9f227 in a new, empty
build folder (``/work/r101b``, build folder ``/var/cache/lundy-r101b``) by
``make signoff SIGNOFF_ARGS="--record -j 10"``. The flow ran from RTL to GDS in
that make, in 3 h 29 min. Sign-off started in the same make and was stopped after
its slack check: every path met timing, but the check failed because the pending
list still carried the row of the earlier run's shift hold miss, under which
nothing failed any more ("remove the row"). The row was removed (commit c502153,
which changes nothing but ``signoff/pending``), the checkout was moved to that
commit, and ``make signoff SIGNOFF_ARGS="--record -j 10"`` ran again on the same
build folder, where every stage stood as built (``make flow-dry-run``: all ten
stages "up to date, would not run"). That make gave SIGNOFF PASS, and the
project's scripts ran after it. Release 1.0.1 is the tag ``release-1.0.1`` on the
commit that records this run, whose build inputs equal those of bd9f227.

The verdict::

   SIGNOFF PASS lundy_btr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Stage times (``flow/stage.sh`` prints them)
   :header-rows: 1

   * - Stage
     - Seconds
     - Notes
   * - netlist, synth
     - 238, 25
     -
   * - floorplan
     - 145
     -
   * - place
     - 814
     -
   * - cts
     - 923
     - 8,072 hold buffers in the functional repair, as the earlier run
   * - grt
     - 1,887
     - 796 endpoints with hold misses, 737 hold buffers, as the earlier run
   * - route
     - 2,767
     - 0 violations, 35.2 GB peak
   * - eco
     - 823
     - 9 threshold swaps, as the earlier run
   * - ecobuf
     - 4,458
     - two rounds: 28 edits, then 24, each routed with 0 violations
   * - finish
     - 486
     -
   * - sign-off (second make)
     - about 2,800 (longest check ``rtl``, 2,812)
     - ``-j 10``, beside ``make handoff``

The stage times are 10 to 30% below the earlier run's, which shared the machine
with other runs. Every stage up to the swap ECO repaired and placed the same
counts as the earlier run from an empty folder (commit 8759b84), and the buffer
ECO's first round chose the same 28 edits (``5_5_ecobuf_edits.txt`` is equal).
Its second round chose 24 edits, 23 of them for shift at FF, which are the edits
of the trial on a copy recorded before, and its reports read the trial's
figures::

   ECO round 1: 28 edits
   ECO round 2: 24 edits
   ECO: 2 rounds
   ECO view func fast: after setup 241.37 ps, hold 5.42 ps, 0 slew pins
   ECO view shift typical: after setup 4528.18 ps, hold 12.16 ps, 0 slew pins
   ECO view shift fast: after setup 4612.69 ps, hold 5.42 ps, 0 slew pins

Against sign-off 6
------------------

.. list-table:: Figures of the report (``runs/signoff.csv`` and ``report.json``)
   :header-rows: 1

   * - Figure
     - Sign-off 6
     - Release 1.0.1
   * - setup, func SS
     - +2.38 ps
     - +2.38 ps
   * - hold, func SS, TT, FF
     - +13.4, +12.0, +5.53 ps
     - +13.6, +12.2, +5.42 ps
   * - hold, shift SS, TT, FF
     - +13.4, +12.0, +4.11 ps
     - +13.5, +12.2, +5.42 ps
   * - port skew against the mean, core and hclk at SS
     - 25.2 and 6.6 ps
     - 25.1 and 6.6 ps
   * - worst slew, FF
     - 0.2912 ns
     - 0.2912 ns
   * - RTL check
     - 14,436 of 14,493 registers proved
     - the same
   * - placed cells, cell area
     - 119,358, 15,527.3 um2
     - 119,365, 15,527.8 um2
   * - wire length
     - 838,620 um
     - 838,620 um
   * - power on the workload at SS
     - 124.2 mW
     - 124.2 mW
   * - IR drop VDD, VSS, VDDA
     - 1.52, 1.91, 0.39%
     - 1.52, 1.91, 0.39%
   * - bench: read latency, blind cycles
     - 6, 4,621
     - 6, 4,621
   * - routing, DRC, LVS
     - pass
     - pass

Sign-off 6's cell count is from its record. The differences follow from the
buffer ECO: its rounds made 52 edits where sign-off 6's single pass made 45, and
their cells and wires account for the 7 cells, 0.5 um2 and the hold figures. The
rest of the flow repeated itself, so we find no other difference.

The project's scripts
---------------------

In the second make, ``check_targets`` (SLVT 24.1% of 119,365 cells, starting
utilization 52.9%, PLL keep-out clear, VDDA 0.39%), ``scan_shift`` (16 chains,
each broken copy caught) and ``capture_sta`` passed::

   RESULT hold/all/SS                        PASS  13.5 ps worst, 0 failing endpoints
   RESULT hold/all/FF                        PASS  5.4 ps worst, 0 failing endpoints
   RESULT unconstrained/FF                   PASS  0 endpoints, 0 on the two trees
   capture_sta: PASS

``reset_xcheck`` passed (both reset orders, broken case caught). ``clock_skew``
failed on the plan's budget, as in sign-off 6, and read a little more skew::

   RESULT core       FAIL insertion_mean 553.2 ps skew 54.1 ps over 14140 registers, budget 650 and 50 ps
   RESULT core       FAIL insertion_mean 365.8 ps skew 60.3 ps over 14140 registers, budget 360 and 50 ps

``check_pll_access`` passed (``PLL ACCESS PASS``, its broken cases caught).

Sign-off 6 read 54.0 and 59.9 ps. We did not trace the 0.1 and 0.4 ps of
difference; the tree's cells are the same, and the buffer ECO's second round
rerouted nets beside it.


Hand-off views
--------------

``make handoff`` ran on this run's database from the same checkout, beside the
sign-off run. Its checks read::

   SPEF names not found in the netlist: 0
   SPEF names not found in the database: 0
   handoff-spef: PASS
   handoff-spef-db: PASS
   handoff-lib-check: PASS
   handoff-sdc-check: PASS
   func ss: setup 2.3792 (flow 2.3792) hold 13.5726 (flow 13.5726) ps; unconstrained 1 (flow 1); objects not found 0
   PASS  lvs          7 of 7 items passed, 277 s

The Liberty models and the port tables were rebuilt from this database, and the
integration notes now carry its tables (``make handoff-doc``). Against release
1.0's tables, 130 figures moved, the largest by 1.2 ps, and the latency of
``core_clk_out`` by 0.1 ps (257.3 to 292.0 ps at SS, from 257.4 to 292.1). The
earlier run's one-round ECO had moved the ingress input figures by up to 78.8 ps;
the two rounds bring them back to within those 1.2 ps.

``make handoff-timing-compare`` ran after the sign-off make. Every hold figure of
the hand-off views is within 0.11 ps of sign-off's. Four setup figures, none of
them at SS, differ by more than 2 ps::

   func     TT     setup        173.71       175.90       +2.20  over 2 ps
   func     FF     setup        241.37       239.31       -2.06  over 2 ps
   shift    TT     setup       4528.18      4531.20       +3.03  over 2 ps
   shift    FF     setup       4612.70      4610.25       -2.45  over 2 ps

The cause is the register that the port budgets count from, as in the earlier
run's comparison: a plain sta session counts the SRAM clock pins in the mean, so
it picks another reference register. In func the worst setup path of the hand-off
session at TT and at FF is the input ``desc_ready`` into
``u_tracker/u_port/desc_data[6]``, whose input delay sign-off's effective SDC
refers to ``u_blind/u_engine_0/u_branch/step_sums[136]`` at TT (and
``u_ring/u_write/assembly[71]`` at FF), and the session's SDC to
``u_ring/u_write/write_data[67]`` at TT. The 2 to 3 ps follow from the different
clock arrival of the reference. The shift figures were not traced path by path.

Release run on the tag
----------------------

After the tag was made, ``make signoff SIGNOFF_ARGS="--release -j 10"`` ran from a
clean checkout of ``release-1.0.1`` at a new path (``/work/r101rel``), on the same
build folder. Every flow stage was up to date (``make flow-dry-run``: ten stages
"up to date, would not run"), and sign-off compared its figures with the record
of the run above::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lundy_btr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

In the same make, ``check_targets``, ``scan_shift``, ``capture_sta``,
``reset_xcheck`` and ``check_pll_access`` passed, and ``clock_skew`` read the same
54.1 and 60.3 ps and failed on the plan's budget, so the make ended with an
error, as the run above did.

Not run or not checked
----------------------

- The two shift setup differences of the hand-off timing above 2 ps were not
  traced path by path.

- The run's first sign-off was stopped after its slack check, so the make that
  built the flow is not the make that signed off; the second make rebuilt no
  stage.
