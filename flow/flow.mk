# Place and route with ORFS: make synth, floorplan, place, cts, grt, route, finish

export FLOW_CONFIG := $(abspath flow/config.mk)
export FLOW_ROOT := $(abspath .)
export FLOW_WORK := $(abspath build/flow)
export FLOW_CORES := 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# DFFHQx4 has no scan twin, so synthesis must not pick it.
export FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
export FLOW_OVERRIDES

FLOW_RESULTS := $(FLOW_WORK)/results/asap7/lundy_btr/base

# Inputs of each stage, by content; a stage also reruns when the one before it did.
# The database, and with it the PLL abstract, is first written by the synth stage.
NETLIST_INPUTS := design.json $(RTL_FILES) flow/config.mk flow/stage.sh flow/stages/synth.mk flow/synth_registers.tcl \
  views/lundy_pll_ss.lib
SYNTH_INPUTS := flow/flow.sdc flow/layer_rc.tcl $(wildcard constraints/*.sdc) views/lundy_pll_ff.lib views/lundy_pll.lef
FLOORPLAN_INPUTS := flow/stages/floorplan.mk flow/floorplan.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/pdn.tcl flow/pdn_pll.tcl
PLACE_INPUTS := flow/stages/place.mk flow/scan_stitch.tcl
CTS_INPUTS := flow/stages/cts.mk flow/flat_names.tcl flow/cts_pre.tcl flow/cts_post.tcl flow/cts_balance.tcl flow/scan_restitch.tcl flow/mode_hold.tcl flow/mode_hold_view.tcl flow/test_clock_align.tcl flow/clock_leaf_size.tcl
FINISH_INPUTS := flow/stages/finish.mk flow/flat_names.tcl flow/final_report_pre.tcl

.PHONY: netlist synth floorplan place cts grt route eco ecobuf finish

# Yosys, then the database with its constraints, so that an SDC change does not synthesize again
netlist:
	flow/stage.sh netlist "" $(NETLIST_INPUTS) -- do-yosys-canonicalize do-yosys

synth: netlist
	flow/stage.sh synth netlist $(SYNTH_INPUTS) -- do-1_synth

floorplan: synth
	flow/stage.sh floorplan synth $(FLOORPLAN_INPUTS) -- do-floorplan

place: floorplan
	flow/stage.sh place floorplan $(PLACE_INPUTS) -- do-place

cts: place
	flow/stage.sh cts place $(CTS_INPUTS) -- do-4_1_cts run do-4_cts

# The repair at global route aims 20% below the slew limit: the baseline's extraction put 32 pins of
# high-fanout nets 5 to 13% over a limit that the global-route estimate had met.
grt: cts
	FLOW_OVERRIDES=SLEW_MARGIN=20 flow/stage.sh grt cts -- do-5_1_grt

# Detailed routing is most of the run, so it gets 12 threads; like every stage, it repeats exactly only
# at the same count
route: grt
	FLOW_CORES=12 flow/stage.sh route grt -- do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Timing ECO on the routed database (flow/eco.tcl): threshold swaps, written as 5_4_eco.odb
eco: route
	FLOW_OVERRIDES=RUN_SCRIPT=$(abspath flow/eco.tcl) flow/stage.sh eco route flow/eco.tcl flow/eco_view.tcl flow/eco_apply.tcl -- run

# Delay buffers on the hold misses, repeaters on the slew misses and buffers beside clock pins over the
# clock-pin slew limit that the swaps left, placed and routed incrementally on the routed database
# (flow/eco_buffers.tcl); it writes 5_route.odb
ecobuf: eco
	FLOW_CORES=12 FLOW_OVERRIDES=RUN_SCRIPT=$(abspath flow/eco_buffers.tcl) flow/stage.sh ecobuf eco \
	  flow/eco_buffers.tcl flow/eco_buffers_view.tcl flow/eco_buffers_apply.tcl -- run

finish: ecobuf
	flow/stage.sh finish ecobuf $(FINISH_INPUTS) -- do-finish do-gds

# Which stages a make finish would run on this build folder, running none (flow/stage.sh)
.PHONY: flow-dry-run
flow-dry-run:
	rm -rf $(FLOW_WORK)/stamps.dry
	$(MAKE) --no-print-directory FLOW_DRY_RUN=1 finish | grep -E "would (not )?run"
	rm -rf $(FLOW_WORK)/stamps.dry

# Floorplan and scan targets of the placed design, in both modes
CHECK_FLOORPLAN := CHECK_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk openroad -no_init -exit scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-broken

check-floorplan:
	set -e
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=constraints/lundy_btr_func.sdc $(CHECK_FLOORPLAN)
	CHECK_ODB=$(FLOW_RESULTS)/3_place.odb CHECK_SDC=constraints/lundy_btr_shift.sdc $(CHECK_FLOORPLAN)

# The check must fail on the broken case, and for the planted faults
check-floorplan-broken:
	set -e
	BROKEN_INPUT=$(FLOW_RESULTS)/3_place.odb BROKEN_OUTPUT=$(FLOW_WORK)/broken_place.odb \
	  openroad -no_init -exit tests/cases/floorplan_broken.tcl
	if CHECK_ODB=$(FLOW_WORK)/broken_place.odb CHECK_SDC=constraints/lundy_btr_func.sdc $(CHECK_FLOORPLAN) \
	    > $(FLOW_WORK)/broken_check.log 2>&1; then
	  echo "check_floorplan passed a broken floorplan"
	  exit 1
	fi
	grep -q "is R90; only R0 and MY" $(FLOW_WORK)/broken_check.log
	grep -q "lies in the PLL keep-out" $(FLOW_WORK)/broken_check.log
	echo "check_floorplan failed the broken floorplan as it should"

include flow/handoff.mk
