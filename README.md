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
own Tcl hooks. **It is not signed off.** The full-size design is routed (commit
89b2016, `runs/2026-12-22-route-1.rst`) with 61 routing violations left, all at
the PLL's pins, whose fix is committed after that build and not yet built. The
design is one flat level, so its flat timing is the level's own timing.

![Routed lundy_btr](doc/images/layout.png)

The picture is the routed database of `runs/2026-12-22-route-1.rst` (made by
`scripts/layout_picture`): the ring in two rows of eight macros in the west, the
spine between them, the short leg with the demapper and decoders (under the
filler cells) and their memories along the south edge, the PLL in the southeast
corner, and the notch for the FFT neighbour in the northeast.

## RTL freeze

The RTL is frozen at commit 620eec5 ("Keep a copy of the carrier enables beside
the ingress claim logic"). The clock tree and repair runs after it closed timing
without an RTL change. From here on, an RTL change needs a reason from a report,
a review or a failing test, recorded in `runs/`. The outline that 53% starting
utilization gives (a die of 77,892.7 um2, derived in `doc/plan.rst`) is the
figure for the `die_area_um2` goal.

## Targets

Figures come from the runs named beside them (`runs/`, with the commit of each
in `runs/runs.rst`); bench figures come from `make bench` at commit b080c2f.
"Not run" means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV | 983.04 MHz, slack >= 0 | after the tree and repair, placement parasitics: -0.2 ps (one endpoint) | cts-1 |
| hclk, setup at SS | 400 MHz, slack >= 0 | after the tree: +458 ps | cts-1 |
| hold at SS and FF | slack >= 0 | after the tree and repair: +12.0 ps (8,487 hold buffers) | cts-1 |
| SLVT share | at most 32% of cells | 25.9% of placed cells (`scripts/check_targets`) | place-2 |
| starting utilization | 53% | 52.8% over the L core | cts-1 |
| port budgets (RE 407 ps, read port and descriptors 509 ps, strobes 458 ps, AHB 1.25 ns) | as written in the SDC | sign-off early check passes on the placed database | place-1 |
| read-port latency, uncontended, farthest bank | at most 7 cycles | 6 cycles | bench, workload |
| 24 candidates scaled to 64 ACS units | at most 2,000 cycles | 4,621 at 16 units, 1,155 scaled | bench, workload |
| static IR drop | 3% VDD and VSS, 2% VDDA | not run | |
| PLL keep-out and VDDA in LVS | no instance, no signal wire, VDDA separate | no instance in the keep-out at placement; wires and LVS not run | place-2 |
| size | about 50,000 cells (estimate) | 100,837 logic cells at 16 ACS units | place-1 |

The size is twice the estimate. Every unit came out above its planned count, and
`ACS_UNITS`, the one size parameter, is at its smallest accepted value (16); see
`runs/2026-12-22-first-synthesis.rst`.

## What is closed and what is open

Closed: the specification (`doc/`), the reference model (`model/`), the full RTL
with all 22 SRAM wrappers and the PLL views, the unit benches, the top-level
testbench (twelve runs, all passing on the RTL in 9.6 s), line and branch
coverage (99.6% and 98.5%, in CI), mutants (28 of 30 and 18 of 20 caught; the
survivors are listed in `tb/README.rst`), the four-state reset check, the
scan-shift check on the placed netlist (16 chains, 14,375 flops), both SDCs, a
placed full-size database on the L floorplan with 16 scan chains, and the clock
tree with setup and hold repaired at both corners.

Open, each with its figure in `signoff/pending` once measured:

- Routing: 61 violations remain at the PLL's pin strip (M5 wide-metal
  spacing to the lane obstructions and the abstract's pin gaps). Lanes and gaps
  of 168 nm route clean in `scripts/check_pll_access`; the change is committed
  but the design has not been rebuilt with it.
- Sign-off's verdict on the routed database: antennas, DRC, LVS, power and IR
  drop (VDDA's 2% by `scripts/check_targets`), timing with extracted parasitics,
  and the scan-shift simulation on the final netlist (it passes on the placed
  one).
- The tree is not balanced across its gated branches (355 ps of setup skew
  between a Viterbi engine's flops and its clock gate), which costs 8,487 hold
  buffers, mostly on scan paths between branches and on SRAM inputs.
- The capture configuration of scan (test clock on both trees, `scan_en` = 0),
  which the two sign-off modes do not time: `scripts/capture_sta` checks it on
  the final database.
- The AHB reset is timed as a synchronous input. Asserted asynchronously in the
  middle of an APPLY handshake, it could meet the core's capture of the held
  copy; the specification does not settle this case yet.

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
    make signoff       # the full sign-off run

`build/` is where every result goes; it may be a link to a folder outside the
checkout. Flow stages rerun when the content of their inputs changes.

### Hand-off views

    make handoff               # every view below, into build/handoff
    make handoff-gds           # lundy_btr.gds, the flow's 6_final.gds
    make handoff-lef           # lundy_btr.lef, the abstract
    make handoff-lib-ss        # lundy_btr_ss.lib, timing model at SS
    make handoff-lib-tt        # lundy_btr_tt.lib, timing model at TT
    make handoff-lib-ff        # lundy_btr_ff.lib, timing model at FF
    make handoff-netlist       # lundy_btr.v, the gate netlist
    make handoff-spef          # lundy_btr.spef, the flow's 6_final.spef
    make handoff-sdc           # lundy_btr.sdc, the functional constraints as read on the block

The views come from `HANDOFF_ODB`, by default the flow's `6_final.odb`, and
the GDS and SPEF from the files of the same name beside it. ASAP7 has one RC
set, so the one SPEF serves all three corners. Each timing model is written in
an OpenROAD session of its own with that corner's Liberty only, and without the
ports' driving cell, because `write_timing_model` would count it into every arc.

No routed database exists yet. The LEF, the netlist, the three timing models
and the SDC were tried on a copy of the clock-tree database (`4_cts.odb`), with
parasitics estimated from the placement, once directly (`HANDOFF_SPEF=placement`)
and once read from a SPEF of those estimates. The GDS and SPEF targets have not
met a routed database. They were seen to stop with a message while
`6_final.gds` and `6_final.spef` are missing. In the trial timing models only
the ports that meet hclk registers have timing arcs (the AHB ports, `core_rst_n`
and the ends of one scan chain). The core-domain ports are timed against the
PLL's output, which `write_timing_model` cannot relate to a port. The trial
abstract obstructs its whole bounding box, the notch included.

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
