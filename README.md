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
own Tcl hooks. **It is not signed off.** The full-size design is routed to GDS
(build of commit 89b2016, `runs/2026-12-22-route-1.rst`) and sign-off's checks
have run on it as separate groups (`runs/2026-12-22-signoff-1.rst`). The
functional mode is within 5 ps of timing closure; the misses are listed below and
in `signoff/pending`. The design is one flat level, so its flat timing is the
level's own timing.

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
utilization gives is derived in `doc/plan.rst`: an L of 77,892.7 um2 in an outer
box of 94,898.8 um2, which is the figure sign-off reads as `die_area_um2`.

## Targets

Figures come from the runs named beside them (`runs/`, with the commit of each
in `runs/runs.rst`). Sign-off figures are from the build of commit 89b2016
(`runs/2026-12-22-signoff-1.rst`); bench figures come from `make bench` at commit
b080c2f. "Not run" means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core clock, setup at SS with OCV, func | 983.04 MHz, slack >= 0 | -3.97 ps, 1 endpoint (sign-off, extracted) | signoff-1 |
| hold, func, SS and FF | slack >= 0 | -4.3 ps at FF on 7 SRAM address pins; -93 ps at `scan_out[15]` | signoff-1 |
| hold, shift mode | slack >= 0 | -659 ps over 6,124 endpoints (hold is repaired in func only) | signoff-1 |
| hclk, setup at SS | 400 MHz, slack >= 0 | met (sign-off's setup miss is the one core endpoint) | signoff-1 |
| port registers against the mean | 5% of the period | met at every corner (sign-off clocks check) | signoff-1 |
| clock-pin slew at TT | 60 ps | 140.9 ps on 20 of 14,378 pins | signoff-1 |
| SLVT share | at most 32% of cells | 22.6% of 122,705 cells (`scripts/check_targets`) | signoff-1 |
| starting utilization | 53% | 52.9% over the L core | signoff-1 |
| static IR drop | 3% VDD and VSS, 2% VDDA | VSS 3.58%, VDD within 3%, VDDA 0.21% | signoff-1 |
| PLL keep-out | no instance, no signal wire but to its pins | none (`scripts/check_targets`) | signoff-1 |
| routing and DRC | no violation | 88 routing violations and 1 DRC marker, all at the PLL pin strip | route-1, signoff-1 |
| read-port latency, uncontended, farthest bank | at most 7 cycles | 6 cycles | bench, workload |
| 24 candidates scaled to 64 ACS units | at most 2,000 cycles | 4,621 at 16 units, 1,155 scaled | bench, workload |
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
scan-shift check on the final netlist (16 chains, 14,375 flops), both SDCs, the
L floorplan with 16 scan chains, the clock tree, and a routed full-size GDS whose
placement, grid, antennas, power, LVS, gate-level simulation, structure,
equivalence, crossings, goals and constraint checks pass in sign-off.

Open, each with its figure in `signoff/pending`:

- Routing and DRC at the PLL's pin strip: M5 wants 72 nm between a wire and a
  wide shape, and the lanes and the abstract's pin gaps were narrower. Lanes and
  gaps of 168 nm are committed (977b9c7) and route clean in
  `scripts/check_pll_access`, but the design has not been rebuilt with them.
- Hold in the shift and capture configurations, where one test clock drives the
  hclk tree (about 230 ps) and the core tree (about 550 ps): the flow repairs
  hold only in the functional mode.
- The last functional misses: one setup endpoint (-3.97 ps), seven SRAM address
  pins at FF (-4.3 ps), and the hclk chain's end at `scan_out[15]`.
- Clock-pin slew on 20 leaf pins, the unbuffered test clock into the core clock
  mux, and no port buffer on `scan_in[12]` and `scan_out[12]`.
- VSS drop of 3.58% near the soft buffers.
- The RTL check pairs only part of the registers after synthesis merged some.
- No whole `make signoff` run has given its verdict yet: the checks ran as five
  groups side by side, so `runs/signoff.csv` (the record check) does not exist.
- The tree is not balanced across its gated branches (355 ps of setup skew
  between a Viterbi engine's flops and its clock gate), which costs about 9,900
  hold buffers, mostly on scan paths between branches and on SRAM inputs.
- The AHB reset is timed as a synchronous input. Asserted asynchronously in the
  middle of an APPLY handshake, it could meet the core's capture of the held
  copy; the specification does not settle this case yet.
- CI runs the test command in about an hour, against an aim of 20 minutes,
  mostly in synthesis and placement.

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
