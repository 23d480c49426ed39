# Register file and configuration crossing, unit testbench (Verilator)

ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit/regs
SEEDS := 1 2 3 4

SOURCES := $(addprefix $(ROOT)/, \
  rtl/lundy_pkg.sv \
  rtl/wrappers/btr_sync.sv \
  rtl/wrappers/btr_reset_sync.sv \
  rtl/btr_handshake_send.sv \
  rtl/btr_handshake_receive.sv \
  rtl/btr_ahb_regs.sv \
  rtl/btr_cfg_cdc.sv \
  views/asap7_cells_model.sv \
  views/lundy_pll_model.sv \
  tests/unit/regs/regs_tb.sv)

.PHONY: all clean

# Zero start, then random starts of every register
all: $(BUILD)/Vregs_tb
	@status=0; \
	for run in zero $(SEEDS); do \
	  if [ $$run = zero ]; then args=""; else args="+verilator+rand+reset+2 +verilator+seed+$$run"; fi; \
	  $(BUILD)/Vregs_tb $$args > $(BUILD)/run_$$run.log 2> $(BUILD)/run_$$run.err; \
	  if grep "^BENCH" $(BUILD)/run_$$run.log | tail -1 | grep -qx "BENCH PASS" && ! grep -q "BENCH FAIL" $(BUILD)/run_$$run.log; then \
	    echo "regs start=$$run: BENCH PASS"; \
	  else \
	    echo "regs start=$$run: FAIL"; grep "BENCH FAIL" $(BUILD)/run_$$run.log | head -20; tail -3 $(BUILD)/run_$$run.log; status=1; \
	  fi; \
	done; \
	exit $$status

$(BUILD)/Vregs_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps --x-initial unique --x-assign unique --x-initial-edge \
	  -Wno-fatal -Wno-lint -Wno-style --top-module regs_tb -Mdir $(BUILD)/obj -o ../Vregs_tb $(SOURCES)

clean:
	rm -rf $(BUILD)
