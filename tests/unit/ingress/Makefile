# RE ingress, unit testbench (Verilator) on reference-model vectors

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/ingress
CASES := traffic backpressure errors errors_disabled3
SEEDS := 1 2

SOURCES := $(addprefix $(ROOT)/, \
  rtl/lundy_pkg.sv \
  rtl/btr_ingress_exponent.sv \
  rtl/btr_ingress_mantissa.sv \
  rtl/btr_ingress.sv \
  tests/unit/ingress/ingress_tb.sv)

MODEL := $(ROOT)/model/ingress.py $(ROOT)/tests/unit/ingress/make_vectors.py

.PHONY: all clean

all: $(BUILD)/Vingress_tb $(BUILD)/cases/done
	@status=0; \
	for name in $(CASES); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/run_$${name}_$$seed.log; \
	    $(BUILD)/Vingress_tb +case=$(BUILD)/cases/$$name +seed=$$seed > $$log 2>&1; \
	    if grep "^BENCH" $$log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $$log; then \
	      echo "ingress $$name seed=$$seed: BENCH PASS ($$(grep '^items' $$log))"; \
	    else \
	      echo "ingress $$name seed=$$seed: FAIL"; grep "BENCH FAIL" $$log | head -10; tail -3 $$log; status=1; \
	    fi; \
	  done; \
	done; \
	exit $$status

$(BUILD)/cases/done: $(MODEL)
	mkdir -p $(BUILD)/cases
	python3 $(ROOT)/tests/unit/ingress/make_vectors.py $(BUILD)/cases
	touch $@

$(BUILD)/Vingress_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 8 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module ingress_tb -Mdir $(BUILD)/obj -o ../Vingress_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
