# Control demapper, unit testbench (Verilator) on reference-model vectors, through run.sh

ROOT := $(abspath ../../..)
OUT := $(ROOT)/build/demap

.PHONY: all

all:
	OUT=$(OUT) sh $(ROOT)/tests/unit/demap/run.sh
