# Blind decoder unit bench (Verilator), vectors from the reference model, runs at 64, 32 and 16 ACS units
ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/blind
PYTHON ?= python3
CASES ?= 200
SEED ?= 1
WIDTHS ?= 64 32 16

SOURCES := $(addprefix $(ROOT)/, \
  rtl/lundy_pkg.sv \
  rtl/wrappers/btr_clock_gate.sv \
  rtl/wrappers/btr_ram_sp_256x32.sv \
  rtl/wrappers/btr_ram_tp_128x64.sv \
  rtl/btr_blind_jump.sv \
  rtl/btr_acs.sv \
  rtl/btr_viterbi_trellis.sv \
  rtl/btr_viterbi_branch.sv \
  rtl/btr_viterbi_loader.sv \
  rtl/btr_viterbi_search.sv \
  rtl/btr_viterbi_traceback.sv \
  rtl/btr_viterbi.sv \
  rtl/btr_blind_scheduler.sv \
  rtl/btr_blind.sv \
  views/asap7_cells_model.sv \
  views/fakeram7_256x32_model.sv \
  views/fakeregfile_128x64_model.sv)

.PHONY: all vectors clean $(addprefix run-,$(WIDTHS))

all: $(addprefix run-,$(WIDTHS))

vectors: $(BUILD)/vectors.hex

$(BUILD)/vectors.hex: make_vectors.py $(ROOT)/model/blind.py $(ROOT)/model/lte.py
	mkdir -p $(BUILD)
	$(PYTHON) make_vectors.py --cases $(CASES) --seed $(SEED) --out $@

$(BUILD)/acs%/Vblind_tb: blind_tb.sv $(SOURCES)
	mkdir -p $(BUILD)/acs$*
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 -GACS_UNITS=$* --top-module blind_tb \
	  -Mdir $(BUILD)/acs$*/obj -o ../Vblind_tb $(SOURCES) blind_tb.sv

$(addprefix run-,$(WIDTHS)): run-%: $(BUILD)/acs%/Vblind_tb $(BUILD)/vectors.hex
	$(BUILD)/acs$*/Vblind_tb +vectors=$(BUILD)/vectors.hex > $(BUILD)/acs$*/run.log 2>&1; \
	status=$$?; grep -v "^- " $(BUILD)/acs$*/run.log | tail -20; \
	test $$status -eq 0 && ! grep -q "BENCH FAIL" $(BUILD)/acs$*/run.log && \
	  grep "^BENCH" $(BUILD)/acs$*/run.log | tail -1 | grep -qx "BENCH PASS"

clean:
	rm -rf $(BUILD)
