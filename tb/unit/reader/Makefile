# =============================================================================
# Makefile : reader and packer unit tests
# =============================================================================

ROOT  := $(abspath ../../..)
# RTL_DIR can point at a changed copy of rtl/reader to see the tests fail
RTL_DIR ?= $(ROOT)/rtl/reader
BUILD   ?= $(ROOT)/build/reader/sim
RTL     := $(ROOT)/rtl/common/switch_pkg.sv \
           $(RTL_DIR)/reader_slot.sv \
           $(RTL_DIR)/reader_arbiter.sv \
           $(RTL_DIR)/reader_walker.sv \
           $(RTL_DIR)/reader.sv \
           $(RTL_DIR)/packer.sv
SEED  ?= 1

.PHONY: test lint clean

test: $(BUILD)/Vtb_reader
	$(BUILD)/Vtb_reader +verilator+seed+$(SEED) | tee $(BUILD)/test.log
	@grep -qE "^[0-9]+ passed, 0 failed" $(BUILD)/test.log

$(BUILD)/Vtb_reader: $(RTL) tb_reader.sv lint.vlt
	mkdir -p $(BUILD)
	verilator --binary --timing --timescale 1ns/1ps -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module tb_reader -Mdir $(BUILD) lint.vlt $(RTL) tb_reader.sv

lint:
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module reader
	verilator --lint-only -Wall lint.vlt $(RTL) --top-module packer

clean:
	rm -rf $(BUILD)
