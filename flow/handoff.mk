# Hand-off views of lundy_btr, written from one database into build/handoff

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
# ASAP7 has one RC set, so one SPEF serves the SS, TT and FF views alike
HANDOFF_SPEF ?= $(basename $(HANDOFF_ODB)).spef
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF_DIR)/check
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
HANDOFF_TECH_LEF := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture
HANDOFF_LIBS := $(foreach corner,$(HANDOFF_CORNERS),lib-func-$(corner) lib-shift-$(corner))
HANDOFF_VIEWS := gds lef lef-check $(addprefix port-timing-,$(HANDOFF_CORNERS)) netlist spef $(HANDOFF_LIBS) lib-check \
  $(addprefix sdc-,$(HANDOFF_MODES)) sdc-check gds-decks pll

HANDOFF_OUTPUTS := lundy_btr.gds lundy_btr.lef lundy_btr.v lundy_btr.spef \
  $(foreach corner,$(HANDOFF_CORNERS),lundy_btr_$(corner).lib lundy_btr_shift_$(corner).lib lundy_btr_core_ports_$(corner).csv) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),lundy_btr_$(mode)_$(corner).sdc)) \
  lundy_pll.lef lundy_pll_model.sv $(foreach corner,$(HANDOFF_CORNERS),lundy_pll_$(corner).lib)

# Library list of the flow at each corner; the PLL view of the corner is in it
HANDOFF_LIST_ss := SLOW_LIB_FILES
HANDOFF_LIST_tt := TYPICAL_LIB_FILES
HANDOFF_LIST_ff := FAST_LIB_FILES
handoff_libs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(HANDOFF_DIR)/orfs) print-$(HANDOFF_LIST_$(1)) | sed -n 's/^$(HANDOFF_LIST_$(1)): //p'

# Stop unless a file exists and is not empty
handoff_need = if [ ! -s "$(1)" ]; then echo "handoff: $(1) is missing or empty" >&2; exit 1; fi

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_VIEWS)) handoff-lef-check-broken handoff-spef-check-broken \
  handoff-sdc-check-broken handoff-timing-compare handoff-doc

# One session at a time, since each takes four threads and about 2.5 GB
.NOTPARALLEL: handoff

handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))
	set -euo pipefail
	for file in $(HANDOFF_OUTPUTS); do
	  $(call handoff_need,$(HANDOFF_DIR)/$$file)
	done
	ls -l $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_OUTPUTS))

# Layout
# The flow's GDS with the L on its outline layer, checked for an empty notch and for the cells left empty
# for the integrator
handoff-gds: handoff-lef
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_GDS))
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/lundy_btr.gds
	$(PYTHON) flow/handoff/gds.py $(HANDOFF_GDS) $(HANDOFF_DIR)/lundy_btr.lef $(HANDOFF_DIR)/lundy_btr.gds \
	  2>&1 | tee $(HANDOFF_LOGS)/gds.log
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.gds)

handoff-lef:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_ODB))
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/lundy_btr.lef
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/lundy_btr.lef \
	  $(HANDOFF_OPENROAD) flow/handoff/lef.tcl 2>&1 | tee $(HANDOFF_LOGS)/lef.log
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.lef)

# Read-back of an abstract (HANDOFF_LEF) in a scratch top with the FFT neighbour in the notch
HANDOFF_LEF ?= $(HANDOFF_DIR)/lundy_btr.lef
handoff_lef_check = HANDOFF_LEF=$(1) HANDOFF_CHECK_DIR=$(HANDOFF_CHECK) HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) \
  $(HANDOFF_OPENROAD) flow/handoff/lef_check.tcl

handoff-lef-check:
	set -euo pipefail
	for file in $(HANDOFF_LEF) $(addprefix $(HANDOFF_CHECK)/,lundy_btr_ports.tcl fft_neighbour.lef fft_neighbour_origin.tcl); do
	  $(call handoff_need,$$file)
	done
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_lef_check,$(HANDOFF_LEF)) 2>&1 | tee $(HANDOFF_LOGS)/lef_check.log
	grep -q "^handoff-lef-check: PASS" $(HANDOFF_LOGS)/lef_check.log

# The check must fail an abstract that obstructs the whole box and lacks a pin
handoff-lef-check-broken:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.lef)
	mkdir -p $(HANDOFF_LOGS)
	tclsh tests/cases/abstract_full_box.tcl $(HANDOFF_DIR)/lundy_btr.lef $(HANDOFF_CHECK)/full_box.lef
	if $(call handoff_lef_check,$(HANDOFF_CHECK)/full_box.lef) > $(HANDOFF_LOGS)/lef_check_broken.log 2>&1; then
	  echo "handoff-lef-check passed a broken abstract"
	  exit 1
	fi
	grep "^FAULT" $(HANDOFF_LOGS)/lef_check_broken.log | head -3
	grep -q "^FAULT obstruction on M1 .* overlaps the placeholder" $(HANDOFF_LOGS)/lef_check_broken.log
	grep -q "^FAULT port re_data\[7\] has no pin in the LEF" $(HANDOFF_LOGS)/lef_check_broken.log
	echo "handoff-lef-check failed the broken abstract as it should"

handoff-netlist:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_ODB))
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(HANDOFF_DIR)/lundy_btr.v
	HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/lundy_btr.v \
	  $(HANDOFF_OPENROAD) flow/handoff/netlist.tcl 2>&1 | tee $(HANDOFF_LOGS)/netlist.log
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.v)

handoff_spef_check = HANDOFF_LIBS="$$($(call handoff_libs,ss))" HANDOFF_NETLIST=$(HANDOFF_DIR)/lundy_btr.v \
  HANDOFF_SPEF=$(1) sta -no_init -no_splash -threads 4 -exit flow/handoff/spef_check.tcl

handoff_spef_check_db = HANDOFF_LIBS="$$($(call handoff_libs,ss))" HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(1) \
  $(HANDOFF_OPENROAD) flow/handoff/spef_check_db.tcl

# The SPEF is the flow's, read back against the hand-off netlist as an integrator reads the pair, and onto
# the database as the flow's own sessions read it
handoff-spef: handoff-netlist
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_SPEF))
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/lundy_btr.spef
	$(call handoff_spef_check,$(HANDOFF_DIR)/lundy_btr.spef) 2>&1 | tee $(HANDOFF_LOGS)/spef_check.log
	grep -q "^handoff-spef: PASS" $(HANDOFF_LOGS)/spef_check.log
	! grep -i "not found" $(HANDOFF_LOGS)/spef_check.log | grep -v "^SPEF names not found in the netlist: 0$$"
	$(call handoff_spef_check_db,$(HANDOFF_DIR)/lundy_btr.spef) 2>&1 | tee $(HANDOFF_LOGS)/spef_check_db.log
	grep -q "^handoff-spef-db: PASS" $(HANDOFF_LOGS)/spef_check_db.log

# The check must fail a copy with one net renamed (tests/cases/spef_broken.py)
handoff-spef-check-broken:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.spef)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECK)
	$(PYTHON) tests/cases/spef_broken.py $(HANDOFF_DIR)/lundy_btr.spef $(HANDOFF_CHECK)/broken.spef
	if $(call handoff_spef_check,$(HANDOFF_CHECK)/broken.spef) > $(HANDOFF_LOGS)/spef_check_broken.log 2>&1; then
	  echo "handoff-spef check passed a broken SPEF"
	  exit 1
	fi
	grep -q "^SPEF names not found in the netlist: 1$$" $(HANDOFF_LOGS)/spef_check_broken.log
	if $(call handoff_spef_check_db,$(HANDOFF_CHECK)/broken.spef) > $(HANDOFF_LOGS)/spef_check_db_broken.log 2>&1; then
	  echo "handoff-spef database check passed a broken SPEF"
	  exit 1
	fi
	grep -q "^SPEF names not found in the database: 1$$" $(HANDOFF_LOGS)/spef_check_db_broken.log
	echo "handoff-spef check failed the broken SPEF as it should"

# Timing views, one mode and one corner a session: with several corners loaded, the fast view got the slow
# clock-to-output.
define handoff_session
$(call handoff_need,$(HANDOFF_ODB))
$(call handoff_need,$(HANDOFF_SPEF))
mkdir -p $(HANDOFF_LOGS)
libs=$$($(call handoff_libs,$(2)))
if [ -z "$$libs" ]; then
  echo "handoff: the flow lists no Liberty files for $(2)" >&2
  exit 1
fi
for lib in $$libs; do
  $(call handoff_need,$$lib)
done
rm -f $(HANDOFF_DIR)/$(4)
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=constraints/lundy_btr_$(1).sdc \
  HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBS="$$libs" HANDOFF_OUT=$(HANDOFF_DIR)/$(4) \
  $(HANDOFF_OPENROAD) flow/handoff/$(3).tcl 2>&1 | tee $(HANDOFF_LOGS)/$(4).log
$(call handoff_need,$(HANDOFF_DIR)/$(4))
endef

handoff-lib-func-ss handoff-lib-func-tt handoff-lib-func-ff: handoff-lib-func-%:
	set -euo pipefail
	$(call handoff_session,func,$*,liberty,lundy_btr_$*.lib)

handoff-lib-shift-ss handoff-lib-shift-tt handoff-lib-shift-ff: handoff-lib-shift-%:
	set -euo pipefail
	$(call handoff_session,shift,$*,liberty,lundy_btr_shift_$*.lib)

# Every model must parse, and each corner's clock-to-output must lie apart from the others
handoff-lib-check:
	set -euo pipefail
	mkdir -p $(HANDOFF_LOGS)
	$(PYTHON) flow/handoff/lib_check.py $(HANDOFF_DIR) 2>&1 | tee $(HANDOFF_LOGS)/lib_check.log

# The constraints of each mode at each corner, written from sta sessions on the hand-off netlist and SPEF
# (flow/handoff/sdc.tcl), the three corners side by side
handoff_sdc_session = HANDOFF_LIBS="$$($(call handoff_libs,$(2)))" HANDOFF_NETLIST=$(HANDOFF_DIR)/lundy_btr.v \
  HANDOFF_SPEF=$(HANDOFF_DIR)/lundy_btr.spef HANDOFF_SDC=constraints/lundy_btr_$(1).sdc HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) \
  HANDOFF_OUT=$(HANDOFF_DIR)/lundy_btr_$(1)_$(2).sdc sta -no_init -no_splash -threads 2 -exit flow/handoff/sdc.tcl \
  > $(HANDOFF_LOGS)/lundy_btr_$(1)_$(2).sdc.log 2>&1

handoff-sdc-func handoff-sdc-shift handoff-sdc-capture: handoff-sdc-%: handoff-spef
	set -euo pipefail
	mkdir -p $(HANDOFF_LOGS)
	rm -f $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lundy_btr_$*_$(corner).sdc)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_session,$*,$(corner)) &) wait
	for corner in $(HANDOFF_CORNERS); do
	  if grep -q "^Error" $(HANDOFF_LOGS)/lundy_btr_$*_$$corner.sdc.log; then
	    grep "^Error" $(HANDOFF_LOGS)/lundy_btr_$*_$$corner.sdc.log
	    exit 1
	  fi
	  $(call handoff_need,$(HANDOFF_DIR)/lundy_btr_$*_$$corner.sdc)
	done

# Each SDC read back in fresh sta sessions at SS, TT and FF on the hand-off netlist and SPEF, beside the
# flow's SDC on the same files (flow/handoff/sdc_check.sh)
HANDOFF_SDC_PAIRS := $(foreach mode,$(HANDOFF_MODES),$(mode):ss $(mode):tt $(mode):ff)
handoff_sdc_check = HANDOFF_LIBS_SS="$$($(call handoff_libs,ss))" HANDOFF_LIBS_TT="$$($(call handoff_libs,tt))" \
  HANDOFF_LIBS_FF="$$($(call handoff_libs,ff))" \
  HANDOFF_NETLIST=$(HANDOFF_DIR)/lundy_btr.v HANDOFF_SPEF=$(HANDOFF_DIR)/lundy_btr.spef \
  flow/handoff/sdc_check.sh $(1) $(2) $(3)

handoff-sdc-check: $(addprefix handoff-sdc-,$(HANDOFF_MODES)) handoff-spef
	set -euo pipefail
	mkdir -p $(HANDOFF_LOGS)
	$(call handoff_sdc_check,$(HANDOFF_DIR),$(HANDOFF_CHECK)/sdc,$(HANDOFF_SDC_PAIRS)) 2>&1 | tee $(HANDOFF_LOGS)/sdc_check.log
	grep -q "^handoff-sdc-check: PASS" $(HANDOFF_LOGS)/sdc_check.log

# Worst slack of the flow's SDC on the hand-off views against sign-off's figures, from the read-back
# sessions of handoff-sdc-check and the last sign-off run's report
HANDOFF_SIGNOFF_REPORT ?= $(BUILD)/signoff/$(TOP)/report.json
handoff-timing-compare:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_SIGNOFF_REPORT))
	$(PYTHON) flow/handoff/timing_compare.py $(HANDOFF_SIGNOFF_REPORT) $(HANDOFF_CHECK)/sdc func shift \
	  2>&1 | tee $(HANDOFF_LOGS)/timing_compare.log

# The check must fail a functional SDC that names a port the netlist lacks and has lost the output delays
# of the read port (tests/cases/sdc_broken.py)
handoff-sdc-check-broken:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr_func_ss.sdc)
	mkdir -p $(HANDOFF_LOGS) $(HANDOFF_CHECK)/sdc_broken_input
	$(PYTHON) tests/cases/sdc_broken.py $(HANDOFF_DIR)/lundy_btr_func_ss.sdc $(HANDOFF_CHECK)/sdc_broken_input/lundy_btr_func_ss.sdc
	if $(call handoff_sdc_check,$(HANDOFF_CHECK)/sdc_broken_input,$(HANDOFF_CHECK)/sdc_broken,func:ss) \
	    > $(HANDOFF_LOGS)/sdc_check_broken.log 2>&1; then
	  echo "handoff-sdc-check passed a broken SDC"
	  exit 1
	fi
	grep "^FAULT" $(HANDOFF_LOGS)/sdc_check_broken.log | head -4
	grep -q "^FAULT func ss: object not found" $(HANDOFF_LOGS)/sdc_check_broken.log
	grep -q "^FAULT func ss: .* endpoints unconstrained that the flow's SDC constrains" $(HANDOFF_LOGS)/sdc_check_broken.log
	echo "handoff-sdc-check failed the broken SDC as it should"

# Sign-off's own DRC and LVS on the hand-off GDS itself, the L on its outline layer included
handoff-gds-decks: handoff-gds
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_DIR)/lundy_btr.gds)
	mkdir -p $(HANDOFF_LOGS)
	signoff run $(SIGNOFF_CONFIG) --only drc,lvs -D gds=$(HANDOFF_DIR)/lundy_btr.gds --out $(HANDOFF_CHECK)/decks \
	  -j 8 -v 2>&1 | tee $(HANDOFF_LOGS)/gds_decks.log
	$(PYTHON) flow/handoff/decks_verdict.py $(HANDOFF_CHECK)/decks/report.json drc lvs

handoff-port-timing-ss handoff-port-timing-tt handoff-port-timing-ff: handoff-port-timing-%:
	set -euo pipefail
	$(call handoff_session,func,$*,port_timing,lundy_btr_core_ports_$*.csv)

# The PLL views are hand-written and go out as they are
handoff-pll:
	set -euo pipefail
	for file in views/lundy_pll.lef views/lundy_pll_model.sv $(foreach corner,$(HANDOFF_CORNERS),views/lundy_pll_$(corner).lib); do
	  $(call handoff_need,$$file)
	  cp $$file $(HANDOFF_DIR)/
	done

# Tables of the integration notes from the port timing of the last make handoff. HANDOFF_SOURCE names the
# run in the notes.
HANDOFF_SOURCE ?= $(HANDOFF_ODB)
handoff-doc:
	set -euo pipefail
	$(PYTHON) flow/handoff/port_table.py "$(HANDOFF_SOURCE)" \
	  $(addprefix $(HANDOFF_DIR)/lundy_btr_core_ports_,$(addsuffix .csv,$(HANDOFF_CORNERS))) > doc/port_timing.inc
