# Unit bench of the burst tracker
ROOT := ../../..
BUILD := $(ROOT)/build/unit/tracker
PYTHON ?= python3
SOURCES := $(ROOT)/rtl/lundy_pkg.sv $(wildcard $(ROOT)/rtl/btr_tracker_*.sv) $(ROOT)/rtl/btr_tracker.sv

.PHONY: run
run: $(BUILD)/tracker_tb $(BUILD)/cases.txt
	$(BUILD)/tracker_tb +cases=$(BUILD)/cases.txt > $(BUILD)/run.log 2>&1; status=$$?; cat $(BUILD)/run.log; test $$status -eq 0
	grep -qx "BENCH PASS" $(BUILD)/run.log
	! grep -q "BENCH FAIL\|^ERROR" $(BUILD)/run.log

$(BUILD)/cases.txt: make_cases.py $(ROOT)/model/tracker.py
	mkdir -p $(BUILD)
	$(PYTHON) $(ROOT)/model/tracker.py
	$(PYTHON) make_cases.py $@

$(BUILD)/tracker_tb: tracker_tb.sv $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tracker_tb \
	  -Mdir $(BUILD)/obj -o ../tracker_tb $(SOURCES) tracker_tb.sv
