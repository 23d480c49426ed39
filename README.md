# Lundy-BTR

Lundy-BTR is the LTE-LAA downlink burst tracker of a handset modem. It takes the
frequency-domain resource elements of four 20 MHz unlicensed carriers with two
receive antennas each, keeps the last three OFDM symbols of every carrier in a
ring of 16 SRAMs, detects burst starts at symbol 0 or 7, decodes DCI format 1C
under the CC-RNTI with two tail-biting Viterbi engines, and issues start and end
descriptors to the demodulator, which reads the stored symbols back through a
128-bit port. The 983.04 MHz sample clock comes from a PLL inside the block.

The block is one flat ASAP7 level, `lundy_btr`, with 22 SRAM macros and the PLL as
a black box, built from SystemVerilog with OpenROAD-flow-scripts and the project's
own Tcl hooks. The design is one flat level, so its flat timing is the level's
own timing.

**The current design is signed off.** The RTL carries the mends of six faults
at the ports (*Port and crossing mends* below). Its layout with the buffer ECO's
clock-pin slew step, whose flow is that of commit f8865f9 but for one comment,
gave SIGNOFF PASS with 28 checks in one `make signoff SIGNOFF_ARGS="--record -j 14"`
(`runs/2026-12-26-clock-pin-slew-2.rst`). That run was made on an earlier build
machine, on a copy of the build folder of the layout of the mended RTL before
it (`runs/2026-12-25-clock-tree-layout.rst`), from commits that this history
does not hold, and neither its build folder nor its release tag was kept. Of
the project's scripts in that make only `scripts/clock_skew` fails, on the
plan's core skew budget, which stays on the pending list (*What is closed and
what is open*). A repeat of the layout of f8865f9 from an empty build folder
on this machine matched every figure of those records that it reached, through
the buffer ECO's first round, and is stopped by the end of the session during
that ECO's incremental route, without sign-off
(`runs/2026-12-26-repeat-layout.rst`). No release is tagged
for this layout. Release 1.1 (git tag `release-1.1`) was signed off by one
whole `make signoff SIGNOFF_ARGS="--record -j 10"` from a clean clone of commit
1cc8057 (`runs/2026-12-25-release-1.1.rst`). Releases 1.0 and 1.0.1 keep their
tags, `release-1.0` and `release-1.0.1`.

![Routed lundy_btr](doc/images/layout.png)

The picture is drawn by `scripts/layout_picture` from the final database of the
signed-off layout of the mended RTL (`runs/2026-12-26-clock-pin-slew-2.rst`).
It leaves out the filler, tap and decap cells and the power grid. Standard cells
are coloured by top-level unit, and the clock-tree, hold and repair buffers at
the top level are grey. The 16 ring banks stand in two rows of eight in the west,
with ring and demapper cells in the channels and the spine between the rows. The
four soft buffers and the two survivor memories of `u_blind` stand along the
south edge of the short leg, beside the PLL and its keep-out in the southeast
corner. Ingress, detector and part of the ring logic sit under the RE pins on the
notch edges, `u_blind` fills most of the rest of the short leg and the south
strip, and the tracker sits in the southwest corner next to the read port and
descriptor pins on the west edge. The AHB, frame, clock, reset and test pins are
on the south edge. The legend gives the number of cells in each unit.

## RTL freeze

The RTL is frozen at commit 620eec5 ("Keep a copy of the carrier enables beside
the ingress claim logic"). Since then the RTL has changed three times. The first change, in
`btr_ahb_regs` at commit 11a4ad3, makes a pending APPLY no longer start at
the first edge of an hclk reset. Its reason is the failing bench run recorded in
*APPLY across an hclk reset: the reset_apply run* (`runs/`). A second change, in
`btr_tracker`, adds the descriptor code bits that every push word carries at
the queue instead of holding them in unreset registers, which synthesis had
turned into constants that the `rtl` check could not pair (16 failing
registers, *Register names through synthesis* in `runs/`). Route 2 and the
sign-off runs before build 2 are built from the RTL before these changes. The
third change, the only one in release 1.1, puts a `btr_clock_gate` in each
single-port SRAM wrapper (*Release 1.1* below gives its reason). After release
1.1 the RTL changed to mend six faults at the ports (*Port and crossing mends*
below). From here on, an RTL
change needs a reason from a report, a review or a failing test, recorded in
`runs/`. The outline that 53% starting utilization gives is derived in
`doc/plan.rst`: an L of 77,892.7 um2 in an outer box of 94,898.8 um2, which is
the figure sign-off reads as `die_area_um2`. The floorplan now takes that outline
as fixed figures, so a later netlist changes only the utilization.

## Targets

Figures come from the signed-off layout of the mended RTL
(`runs/2026-12-26-clock-pin-slew-2.rst`, RTL of 1063f99, flow equal to that of
f8865f9 but for one comment, sign-off and the project's scripts in one `make
signoff` on the database of `make finish`). Its figures are in `runs/signoff.csv`. Bench figures come from
the same run's bench check. Sign-off gave SIGNOFF PASS with 28 checks.

| Target | Limit | Measured | Status |
|---|---|---|---|
| core clock, setup at SS with OCV, func | 983.04 MHz, slack >= 0 | +1.87 ps (estimate) | met |
| hold, func, SS, TT and FF | slack >= 0 | +26.4, +14.9 and +5.01 ps (estimate) | met |
| hold, shift mode, SS, TT and FF | slack >= 0 | +23.1, +14.3 and +4.29 ps (estimate) | met |
| hold, capture configuration, SS and FF | slack >= 0 | +23.1 and +4.3 ps (estimate), 0 endpoints below 0 (`scripts/capture_sta`) | met |
| hclk, setup at SS | 400 MHz, slack >= 0 | met | met |
| port registers against the mean | 5% of the period | core 19.7 ps of 50.9 ps at SS, hclk 8.5 ps of 125 ps | met |
| clock-pin slew at TT | 60 ps | 54.4 ps, 0 of 14,499 pins over | met |
| core clock tree, plan's budget | skew 50 ps, insertion 650 ps at SS and 360 ps at FF | skew 82.7 ps at SS and 70.7 ps at FF, insertion 564.6 and 376.9 ps (`scripts/clock_skew`) | missed |
| hclk clock tree, plan's budget | skew 30 ps, insertion 300 ps at SS and 170 ps at FF | skew 22.6 ps at SS and 20.3 ps at FF, insertion 189.0 and 107.7 ps (`scripts/clock_skew`) | met |
| slew, capacitance | Liberty, 0.32 ns | met | met |
| RTL check | every register proved | passed: 14,593 of 14,645 registers' next states proved, 52 (multiplier products) in 64 random runs of 20,000 cycles; every output, clock, reset and macro input proved | met |
| SLVT share | at most 32% of cells | 26.1% of 112,793 cells (`scripts/check_targets`) | met |
| outline | at most 94,898.8 um2 | 389.664 x 243.540 um, 94,898.8 um2 | met |
| static IR drop | 3% VDD and VSS, 2% VDDA | VDD 1.60%, VSS 1.89%, VDDA 0.39% (estimate) | met |
| PLL keep-out | no instance, no signal wire but to its pins | none (`scripts/check_targets`, `scripts/check_pll_access`) | met |
| routing, DRC, LVS | no violation | none | met |
| read-port latency, uncontended, farthest bank | at most 7 cycles | 6 cycles (bench) | met |
| 24 candidates scaled to 64 ACS units | at most 2,000 cycles | 4,621 at 16 units, 1,155 scaled (bench) | met |
| power on the workload at SS | none | 70.2 mW (estimate) | |
| size | about 50,000 cells (estimate) | 113,067 cells after synthesis at 16 ACS units, 14,798.8 um2 of cells after layout | |

A figure marked as an estimate rests on the SRAMs' typical-only Liberty views
(every setup and hold figure includes paths through an SRAM) or on the SRAM
abstracts and the macro powers of the specification (IR drop and power), as
`doc/integration.rst` (*What rests on estimates*) explains.

The size is twice the estimate. Every unit came out above its planned count, and
`ACS_UNITS`, the one size parameter, is at its smallest accepted value (16); see
`runs/2026-12-22-first-synthesis.rst`.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the full RTL
with all 22 SRAM wrappers and the PLL views, the unit benches, the top-level
testbench with its twelve runs, line and branch coverage and mutants, the
four-state reset check, the scan-shift check on the final netlist, the SDCs of
the three modes with every crossing exception named by its endpoints, the L
floorplan at its fixed outline with 16 scan chains, and the routed full-size
GDS. The signed-off layout of the mended RTL passed 28 checks of sign-off and
every project script but `scripts/clock_skew`; release 1.1 passed 28 checks and
every script.
The six port and crossing faults are mended in the RTL, and every testbench
phase passes on it, also from random initial state (48 of 48 runs on commits
b554346 and 213312b); `make test` passed on 15ddfeb (10 of 10 steps, 3,367 s),
whose RTL and checks are those of the signed-off layout.

Open, and weaknesses found on the way:

- The signed-off layout of the mended RTL was made on an earlier build machine
  from commits this history does not hold, with a flow equal to f8865f9's but
  for one comment; no release is tagged for it. Its repeat from an empty build
  folder on this machine matched every recorded figure through the buffer ECO's
  first round but has no sign-off (`runs/2026-12-26-repeat-layout.rst`); its
  detailed route took 6,148 s against 3,481 s on the earlier machine (not
  looked into). The next step is that repeat to the end, a whole sign-off and
  a release tag.

- `scripts/clock_skew` fails the plan's budget for the core clock: register
  skew 82.7 ps at SS and 70.7 ps at FF against 50 ps, and mean insertion
  376.9 ps at FF against 360 ps (release 1.1: 45.5 and 37.6 ps, 324.5 ps); the
  hclk registers pass (22.6 and 20.3 ps against 30 ps). The latest core register
  is `u_ring/u_bank_1/demap_valid` (622.0 ps at SS against a mean of 564.6 ps),
  which stands 40 um from the other loads of its leaf and has the buffer ECO's
  clock-pin slew buffer; before the buffer it was the latest too, at 616.3 ps.
  The top-level clock gates take their clock from feed buffers beside the root,
  and the leaf sizes and the balance read a global route
  (`flow/cts_balance.tcl`), which brought the core skew down from 247.1 and
  196.0 ps in the first layout of the mended RTL. The tree stage's own repair
  still reads the placement estimate, since on the global route's parasitics it
  stopped with EST-0104. Three layouts of the mended RTL have missed this
  budget (247.1, 77.0 and 82.7 ps at SS).
- Registers placed far from the rest of their leaf's loads end long branches of
  the leaf's net: `demap_valid` 40 um away had 72.0 ps of clock slew at TT
  before its buffer, and `u_ahb_regs/u_core_port_sync/stage1_q`, 126 um from its
  hclk leaf, has 54.4 ps, the worst clock pin, within the 60 ps limit and left
  unbuffered, since a buffer put it 29 ps later at SS in a trial with a 10 ps
  margin (`runs/2026-12-26-clock-pin-slew.rst`).
  Neither the placement nor the tree stage keeps a sink near its leaf.
- A symbol-7 result that the tracker takes after the freeing strobe can start a
  burst (design review M1); the specification states it, and no run sends such
  an early strobe.
- No simulation here has delays, so none shows the torn held copy or the torn
  snapshot read that the crossing mends remove; those rest on structure and on
  sign-off's crossing check, which takes the AHB reset's direct path into the bus
  flops on its written reason.
- A control symbol whose slot a fourth burst of its carrier reuses stays in the
  demapper's ready set, so the job fails at a read error instead of at the
  strobe; no run covers it.
- The hand-off timing of the signed-off layout of the mended RTL differs from sign-off's by up to 0.44 ps
  (shift SS setup and func FF setup, `make handoff-timing-compare`); the
  differences were not traced path by path.
- Detailed routing of the release 1.1 run took a third more CPU time than the
  candidate's at nearly equal violation counts; the cause was not looked into.
- The hold repair margin of 5 ps instead of 15 was tried at global route only
  and not adopted: it saved about 80 um2 but read -11.5 ps of setup there, not
  traced.
- The length of the delay chain on the hclk mux's test leg rests on the first
  chain's measured step, because the timer read no delay for buffers added
  later to a leg that the functional mode holds constant.
- RTL clock gating of the enable registers (measured at -443 um2 in a
  re-synthesis) was not built; release 1.1 met its area target without it.

## Port and crossing mends

Six faults at the ports were found after release 1.1. Each is mended at its
cause in the RTL, the testbench has a phase for each that fails on the RTL
before the mend, and the specification states the behaviour
(`runs/2026-12-25-port-mends.rst` gives the runs before and after):

| Fault | Cause mended | Run that failed before |
|---|---|---|
| a claim with a tag that another slot of the carrier holds left the older copy readable | the claim carries its tag, and `btr_ring_tags` retires every slot that holds it, readable or completing | `ring` [same tag, busy], [same tag, ready], [claim, other] |
| an ending carrier whose freeing strobe had passed took no start at its symbol-0 result | `btr_tracker_carrier` decides the start and the floor update from its state when it takes the result | `multi` [missed strobe], `config` [late end] |
| control symbols out of order failed the job | `btr_demap` requires every symbol from l0 to l0 + L - 1 to be readable, and a claim of a counted symbol takes it out again | `symbol7` [control order], [control again] |
| `re_ready` fell while a beat came at every edge | even and odd banks have write buses of their own, so the exponent word needs no cycle, and the first write waits only for reads of its own slot | `bursts` [ingress rate] |
| an asynchronous assertion of `ahb_hresetn` could tear the held configuration | the assertion reaches staging, CTRL, the requests, the handshakes and the held copy through a two-stage synchronizer; the SDC bounds its fall and sign-off's crossing check verifies the synchronizer | `reset_ahb` (APPLY trials); the crossing check with the port named as a reset |
| a core reset cleared the held snapshot under an hclk read | the held words have no reset; a synchronized valid flag and the synchronized core reset turn reads to 0 | the register unit bench; `reset_core` [pll reset] for a stopped core clock |

A review of the mends (M1 to M4 in `doc/design_review.rst`) found that the
write index had to lose its reset and that snapshot reads had to wait for the
synchronized core reset too, both mended, and that a symbol-7 result taken
after the freeing strobe can start a burst, which the specification now states.
The layout placement then showed a new core path from a read port's queue
through the ingress hold and the bank arbiter (-166.9 ps at placement), which a
registered busy vector in each read port cut. The layout of 60625c0 then missed
setup at SS by 44.2 ps on the read port's queue entries, behind the ingress
write decision and the bank arbiter; since commit 1063f99 the port writes an
entry for every looked-up request and picks its head's source without the grant,
so no entry enable waits for the arbitration (read latency unchanged).

## Changes since release 1.1

The signed-off layout of the mended RTL (`runs/2026-12-26-clock-pin-slew-2.rst`)
changes against release 1.1:

- RTL: the six port and crossing mends (*Port and crossing mends* above), a
  registered busy vector in each read port, and a read port that writes its
  queue entries for every looked-up request. Bench, coverage, mutants,
  equivalence, the RTL check, gate simulation and the crossing check pass in
  the sign-off run; the read latency stays 6 cycles.
- Clock tree (`flow/cts_balance.tcl`, `flow/clock_leaf_size.tcl`,
  `flow/cts_post.tcl`): feed buffers from the root to each top-level clock
  gate, leaf sizes and balance read on a global route of the placed design, and
  own delay buffers for sinks on tree cells that also drive tree cells.
- Buffer ECO (`flow/eco_buffers_view.tcl`): a delay buffer ahead of the clock
  pin of a register that still misses setup at SS, and a buffer beside each
  clock pin over 58 ps of slew at TT.

That layout gives SIGNOFF PASS with 28 checks, and every project script but
`scripts/clock_skew` passes, which fails on the core clock's skew (82.7 ps at
SS against the plan's 50 ps, release 1.1: 45.5 ps). Area and power stay near
release 1.1's: 14,798.8 against 14,603.9 um2 of cells and 70.2 against 68.7 mW
on the workload.

## Release 1.1

Release 1.1 is the git tag `release-1.1`. It lowers power and area at the same
function, clock and sign-off, with targets set against release 1.0.1 on the same
workload. The release 1.1 column is the whole run of commit 1cc8057
(`runs/2026-12-25-release-1.1.rst`); the candidate column is the earlier whole
run of commit 27d1679 (`runs/2026-12-24-release-1.1-candidate.rst`), which lacked
the clock-tree levers and missed the area target.

| Target | Release 1.0.1 | Candidate, 27d1679 | Release 1.1, 1cc8057 | Status |
|---|---|---|---|---|
| power on the workload at SS, at most 90% of release 1.0.1 | 124.2 mW | 72.5 mW (58.4%) | 68.7 mW (55.4%) | met |
| hold and delay buffers, at most half | 11,098 + 52 | 4,564 + 9 (41%) | 3,280 + 10, and 14 on the hclk mux's test leg (29.6%) | met |
| standard-cell area, at most 95% | 15,527.8 um2 | 15,050.1 um2 (96.9%) | 14,603.9 um2 (94.05%) | met |
| every target of the specification, SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks | met |
| setup at SS, func | +2.38 ps | +2.28 ps | +6.60 ps | met |
| hold, func SS, TT, FF | +13.6, +12.2, +5.42 ps | +22.1, +15.0, +5.84 ps | +17.0, +13.1, +6.56 ps | met |
| hold, shift SS, TT, FF | +13.5, +12.2, +5.42 ps | +19.2, +12.9, +5.16 ps | +6.12, +9.85, +5.18 ps | met |
| hold, capture SS, FF (`scripts/capture_sta`) | +13.5, +5.4 ps | +19.2, +5.2 ps | +6.1, +5.2 ps | met |
| static IR drop VDD, VSS, VDDA | 1.52, 1.91, 0.39% | 1.18, 1.51, 0.39% | 1.15, 1.46, 0.39% | met |
| SLVT share | 24.1% | 25.5% | 25.7% | met |
| core tree skew, no worse than 54.0 ps at SS and 59.9 ps at FF | 54.1, 60.3 ps | 43.3, 53.8 ps | 45.5, 37.6 ps | met |
| project's scripts as in release 1.0.1 | clock_skew fails on the plan's budget | the same, at FF only | all pass | met |

The hold and delay buffers are counted by `scripts/hold_sinks.tcl` on the final
database, the buffer ECO's edits and, for the test leg, the clock-tree stage's
log. The 14 test-leg buffers sit on a clock path; they are counted here all the
same. The skew target of release 1.1 is sign-off 6's figures (54.0 and 59.9 ps),
which release 1.0.1 itself read 0.1 and 0.4 ps above.

What changed for it, since release 1.0.1:

- RTL (the only RTL change since release 1.0): each single-port SRAM wrapper
  clocks its macro through a `btr_clock_gate` enabled by its chip enable and
  opened by `scan_en`. Reason: the power split of release 1.0.1 put 52.8 mW on
  the clock pins of the 20 SRAMs, which the views charge on every edge, accessed
  or not; on the workload their chip enables are high 3.5% and 0.55% of the
  cycles (`runs/2026-12-24-power-split.rst`, `runs/2026-12-24-sram-clock-gates.rst`).
  Bench, coverage, mutants, equivalence and gate simulation pass in the run.
  The plan change had a design review (P1 to P4 in `doc/design_review.rst`);
  `make sram-clock-path` shows every SRAM clock pin behind exactly one gate.
- Scan chains in the order of the clock tree's leaves (`flow/scan_restitch.tcl`,
  `runs/2026-12-24-hold-buffers.rst`).
- Clock tree (`runs/2026-12-24-area-levers.rst`, judged at global route on
  the candidate's placement first): leaf buffers sized to their load instead of
  BUFx24 everywhere (`flow/clock_leaf_size.tcl`), the tree builder's dummy loads
  taken off before that, and delay buffers on the hclk mux's test leg so that in
  the test modes the hclk tree is reached with the core tree
  (`flow/test_clock_align.tcl`; design review T1 to T6). In the release run they
  took the leaf buffers from 362.6 to 105.2 um2 and the tree-stage hold buffers
  to 3,195, and the test clock's port-register skew in shift from 295.6 to
  21.8 ps.
- The ring unit bench builds with the clock gate's cell model (`make unit`).

## Release 1.0.1

Release 1.0.1 is the git tag `release-1.0.1`, signed off by the run recorded in
`runs/2026-12-24-release-1.0.1.rst`, and `make handoff` passed on its database
with the SPEF, SDC and GDS checks below. The release run, `make signoff
SIGNOFF_ARGS="--release -j 10"` from a clean checkout of the tag on the same build
folder, gave SIGNOFF PASS with all 19 recorded figures equal, and the project's scripts
gave the same results. Against release 1.0 it changes the flow,
the hand-off and the scripts, not the RTL or the testbench:

- The flow stages' stamps no longer depend on the checkout's path, each stage
  prints its time, and `make flow-dry-run` says which stages would run. A clone at
  another path on the same build folder redoes no stage, and a one-character
  change to an ECO script redoes that stage and those after it.
- The tree builder's copy of engine 1's clock gate is renamed with escaped
  slashes after the tree is built (`flow/flat_names.tcl`), so the flow's SPEF
  matches the database and the netlist; the finish stage stops if such a name
  is left. The flow's SPEF equals sign-off's extraction in every value.
- `scripts/capture_sta` reads its own extraction back into the timer. Before,
  it timed without wires, which was the cause of the gap to sign-off's
  extraction (-43.3 ps at FF where sign-off's SPEF gives -5.0 ps on the same
  database).
- Hand-off: the SPEF is read back onto the netlist and onto the database; the
  SDCs are written per mode and corner from sta sessions on the hand-off views
  and read back against the project's SDC (`make handoff-sdc-check`); sign-off's
  DRC and LVS run on the hand-off GDS itself (`make handoff-gds-decks`, through
  the `gds` variable of the sign-off configuration); `make
  handoff-timing-compare` sets the hand-off timing against sign-off's. Each check
  has a broken case that fails.
- `scripts/power_split` splits sign-off's power report and the cell area by
  group (`runs/2026-12-24-power-split.rst`).
- The buffer ECO works in up to three rounds, each later round mending what the
  routed result's reports show. The first run from an empty build folder
  (`runs/2026-12-24-release-1.0.1-run.rst`, one round) left a hold miss of 5.0 ps
  in shift at FF, which the second round mends.

## Release 1.0

Release 1.0 is the git tag `release-1.0`. It contains the RTL, testbench,
reference model, constraints of the three modes, the flow with its floorplan,
power grid, scan, clock-tree and two ECO stages, the sign-off configuration,
the hand-off scripts (`make handoff`) and the integration notes, all as signed
off in sign-off 6. The hand-off views built from sign-off 6's database, and the
release run of `make signoff SIGNOFF_ARGS="--release -j 10"` from a clean
checkout of the tag, are recorded in `runs/2026-12-23-release-1.0.rst`. The
release run gave SIGNOFF PASS with every recorded figure equal to sign-off 6's,
and the same results of the project's scripts. It leaves open the core tree's skew against
the plan's budget and the other items above.

## Tools

The flow needs OpenROAD, OpenSTA, Yosys with `read_slang`, OpenROAD-flow-scripts
with its ASAP7 platform (`$FLOW_HOME`), Verilator, Icarus Verilog, KLayout,
Python 3 with NumPy, and the machine's `signoff` command, which is the project's
sign-off: only its verdict SIGNOFF PASS counts as signed off.

## Use

    make test          # the test command (CI runs it through .ci/run)
    make bench         # the top-level testbench on the RTL
    make unit          # the unit benches against the reference model
    make place         # synthesis, floorplan and placement under build/flow
    make finish        # on to the clock tree, routing, the ECO stages and the GDS
    make flow-dry-run  # which flow stages a make finish would run, running none
    make signoff       # the full sign-off run
    make sram-clock-path  # every SRAM clock pin behind exactly one clock gate (SRAM_CLOCK_ODB=...)

`build/` is where every result goes; it may be a link to a folder outside the
checkout. Flow stages rerun when the content of their inputs changes.

### Hand-off views

    make handoff                  # every view below, into build/handoff
    make handoff-gds              # lundy_btr.gds, the routed layout with the L on its outline layer
    make handoff-lef              # lundy_btr.lef, the abstract, obstructing the L only
    make handoff-lef-check        # reads the abstract back with a placeholder in the notch
    make handoff-lib-func-ss      # lundy_btr_ss.lib (also -tt, -ff), functional timing model
    make handoff-lib-shift-ss     # lundy_btr_shift_ss.lib (also -tt, -ff), scan shift model
    make handoff-port-timing-ss   # lundy_btr_core_ports_ss.csv (also -tt, -ff), core ports against core_clk_out
    make handoff-netlist          # lundy_btr.v, the gate netlist
    make handoff-spef             # lundy_btr.spef, the flow's extraction, read back onto the netlist and the database
    make handoff-sdc-func         # lundy_btr_func_ss.sdc, _tt, _ff (also -shift, -capture)
    make handoff-sdc-check        # each SDC read back at SS, TT and FF against the project's SDC
    make handoff-gds-decks        # sign-off's DRC and LVS on lundy_btr.gds
    make handoff-timing-compare   # hand-off timing against the last sign-off run's figures
    make handoff-pll              # the PLL's LEF, Liberty and model
    make handoff-doc              # the port tables of doc/integration.rst from the last make handoff

The views come from `HANDOFF_ODB`, by default the flow's `6_final.odb`, and
the GDS and SPEF from the files of the same name beside it. ASAP7 has one RC
set, so the one SPEF serves all three corners, and on the release 1.0.1
candidate it equals sign-off's extraction. Each timing model and port table
is written in an OpenROAD session of its own with that corner's Liberty only.
The broken cases `make handoff-lef-check-broken`,
`handoff-spef-check-broken` and `handoff-sdc-check-broken` must fail their
check. `doc/integration.rst` says what each view holds, which ports are timed in the
Liberty and which in the tables, and why. The trial on build 2 before the
buffer ECO is recorded in `runs/2026-12-23-handoff-trial.rst`, and the views of
the signed-off database in `runs/2026-12-23-release-1.0.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; wrappers for SRAMs, clock gates, clock muxes and synchronizers in `rtl/wrappers/` |
| `views/` | PLL LEF, Liberty and model; simulation models of the SRAM macros and the kit cells the RTL names |
| `model/` | Python reference model and the scenario generator of the bench vectors |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors (`tests/cases/`) |
| `constraints/` | SDC by mode |
| `flow/` | ORFS configuration by stage and the Tcl hooks |
| `scripts/` | the test command and the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and run records |
