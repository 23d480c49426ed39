# Hand-off views of lundy_btr, written from one database into build/handoff

HANDOFF_ODB ?= $(FLOW_RESULTS)/6_final.odb
HANDOFF_GDS ?= $(basename $(HANDOFF_ODB)).gds
# The kit has one RC set, so one SPEF serves every corner.
# HANDOFF_SPEF=placement estimates the parasitics instead, to try the views on an unrouted database.
HANDOFF_SPEF ?= $(basename $(HANDOFF_ODB)).spef
HANDOFF_SDC := constraints/lundy_btr_func.sdc
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD := openroad -no_init -no_splash -threads 4 -exit

HANDOFF_CORNERS := ss tt ff
HANDOFF_VIEWS := gds lef $(addprefix lib-,$(HANDOFF_CORNERS)) netlist spef sdc

# Kit corner of each view's Liberty
HANDOFF_KIT_ss := WC
HANDOFF_KIT_tt := TC
HANDOFF_KIT_ff := BC

# The platform's cell Liberty of one kit corner and the SRAMs' typical views, as ORFS lists them for this design
handoff_libs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(HANDOFF_DIR)/orfs) print-$(1)_NLDM_LIB_FILES print-MACRO_TYPICAL_LIBS \
  | sed -n 's/^[A-Z_]*_LIB_FILES: //p; s/^MACRO_TYPICAL_LIBS: //p' | tr '\n' ' '

# Stop unless the input exists
handoff_need = if [ ! -f "$(1)" ]; then echo "handoff: $(2) needs $(1), which does not exist" >&2; exit 1; fi

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_VIEWS))

# One view at a time, since each session takes four threads
.NOTPARALLEL: handoff

handoff: $(addprefix handoff-,$(HANDOFF_VIEWS))
	ls -l $(HANDOFF_DIR)/lundy_btr*

# Layout and parasitics as the flow wrote them
handoff-gds:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_GDS),lundy_btr.gds)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/lundy_btr.gds

handoff-spef:
	set -euo pipefail
	$(call handoff_need,$(HANDOFF_SPEF),lundy_btr.spef)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_SPEF) $(HANDOFF_DIR)/lundy_btr.spef

# Database views
define handoff_database
$(call handoff_need,$(HANDOFF_ODB),$(2))
mkdir -p $(HANDOFF_LOGS)
rm -f $(HANDOFF_DIR)/$(2)
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_OUT=$(HANDOFF_DIR)/$(2) \
  $(HANDOFF_OPENROAD) flow/handoff/$(1).tcl 2>&1 | tee $(HANDOFF_LOGS)/$(2).log
test -s $(HANDOFF_DIR)/$(2)
endef

handoff-lef:
	set -euo pipefail
	$(call handoff_database,lef,lundy_btr.lef)

handoff-netlist:
	set -euo pipefail
	$(call handoff_database,netlist,lundy_btr.v)

# Timing views, one corner a session: with several corners loaded, the fast view got the slow
# clock-to-output. The SDC is written in the slow corner's session.
define handoff_timing
$(call handoff_need,$(HANDOFF_ODB),$(3))
$(if $(filter-out placement,$(HANDOFF_SPEF)),$(call handoff_need,$(HANDOFF_SPEF),$(3)))
mkdir -p $(HANDOFF_LOGS)
kit_libs=$$($(call handoff_libs,$(HANDOFF_KIT_$(1))))
if [ -z "$$kit_libs" ]; then
  echo "handoff: ORFS lists no $(HANDOFF_KIT_$(1)) Liberty for $(3)" >&2
  exit 1
fi
libs="$$kit_libs views/lundy_pll_$(1).lib"
for lib in $$libs; do
  $(call handoff_need,$$lib,$(3))
done
rm -f $(HANDOFF_DIR)/$(3)
HANDOFF_ODB=$(HANDOFF_ODB) HANDOFF_SPEF=$(HANDOFF_SPEF) HANDOFF_SDC=$(HANDOFF_SDC) HANDOFF_LIBS="$$libs" \
  HANDOFF_CORNER=$(1) HANDOFF_OUT=$(HANDOFF_DIR)/$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
  $(HANDOFF_OPENROAD) flow/handoff/$(2).tcl 2>&1 | tee $(HANDOFF_LOGS)/$(3).log
test -s $(HANDOFF_DIR)/$(3)
endef

handoff-lib-ss handoff-lib-tt handoff-lib-ff: handoff-lib-%:
	set -euo pipefail
	$(call handoff_timing,$*,liberty,lundy_btr_$*.lib)

handoff-sdc:
	set -euo pipefail
	$(call handoff_timing,ss,sdc,lundy_btr.sdc)
