# Start detector, unit testbench (Verilator) on reference-model vectors

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/detect
CASES := noise noise_mixed step warmup cells busy idle_first extremes_high extremes_low
SEEDS := 1 2

SOURCES := $(addprefix $(ROOT)/, \
  rtl/lundy_pkg.sv \
  rtl/wrappers/btr_clock_gate.sv \
  views/asap7_cells_model.sv \
  rtl/btr_detect_jump.sv \
  rtl/btr_detect_descramble.sv \
  rtl/btr_detect_product.sv \
  rtl/btr_detect_result.sv \
  rtl/btr_detect.sv \
  tests/unit/detect/detect_tb.sv)

MODEL := $(ROOT)/model/lte.py $(ROOT)/model/detect.py $(ROOT)/tests/unit/detect/make_vectors.py

.PHONY: all jump rate clean

all: jump rate $(BUILD)/Vdetect_tb $(BUILD)/cases/done
	@status=0; \
	for name in $(CASES); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/run_$${name}_$$seed.log; \
	    $(BUILD)/Vdetect_tb +case=$(BUILD)/cases/$$name +seed=$$seed > $$log 2>&1; \
	    if grep "^BENCH" $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	      echo "detect $$name seed=$$seed: BENCH PASS ($$(grep '^items' $$log))"; \
	    else \
	      echo "detect $$name seed=$$seed: FAIL"; grep "BENCH FAIL" $$log | head -10; tail -3 $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

# The committed jump-ahead rows and x1 table must match the model
jump:
	mkdir -p $(BUILD)
	python3 $(ROOT)/model/detect.py --emit-jump $(BUILD)/btr_detect_jump.sv
	diff $(BUILD)/btr_detect_jump.sv $(ROOT)/rtl/btr_detect_jump.sv

# False starts in noise and 6 dB steps over many results, on the model alone
rate:
	python3 $(ROOT)/tests/unit/detect/noise_rate.py

$(BUILD)/cases/done: $(MODEL)
	mkdir -p $(BUILD)/cases
	python3 $(ROOT)/model/lte.py
	python3 $(ROOT)/model/detect.py
	python3 $(ROOT)/tests/unit/detect/make_vectors.py $(BUILD)/cases
	touch $@

$(BUILD)/Vdetect_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module detect_tb -Mdir $(BUILD)/obj -o ../Vdetect_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
