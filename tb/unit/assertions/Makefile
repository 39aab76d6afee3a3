# =============================================================================
# Makefile : cell writer assertions seen to fire on a planted fault
# =============================================================================
# The core testbenches of ../core evaluate the RTL assertions on every run.
# Here tb_cell_writer runs on a copy of the cell writer that lets a port be
# picked again right after its grant, and must stop on an assertion.

RTL     := $(abspath ../../../rtl)
CORE_TB := $(abspath ../core)
BUILD   ?= $(abspath ../../../build/assertions)
VFLAGS  := --binary --timing --assert -O2 -Wno-fatal -Wno-TIMESCALEMOD
COMMON  := $(RTL)/common/switch_pkg.sv $(RTL)/common/secded_pkg.sv \
           $(RTL)/common/secded_enc.sv $(RTL)/common/secded_dec.sv
STALE   := $(BUILD)/stale/cell_writer.sv

.PHONY: test stale

test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory stale > $(BUILD)/stale.log 2>&1; \
	if grep -q "Assertion failed in tb_cell_writer.dut.\(pick_need_current\|g_decision_check\)" $(BUILD)/stale.log; then \
	  echo "PASS tb_cell_writer on a stale pick stopped on its assertion"; echo "1 passed, 0 failed"; \
	else \
	  echo "FAIL tb_cell_writer on a stale pick: no assertion fired (see $(BUILD)/stale.log)"; \
	  echo "0 passed, 1 failed"; exit 1; \
	fi

# Planted fault: the last pick is no longer kept out of the registered requests.
stale:
	@mkdir -p $(dir $(STALE))
	sed 's/request_q <= request & ~pick_q & ~pick;/request_q <= request \& ~pick_q;/' \
	  $(RTL)/core/cell_writer.sv > $(STALE)
	! cmp -s $(STALE) $(RTL)/core/cell_writer.sv
	verilator $(VFLAGS) $(CORE_TB)/lint.vlt --top-module tb_cell_writer -Mdir $(BUILD)/stale -o tb_cell_writer \
	  $(COMMON) $(STALE) $(CORE_TB)/tb_cell_writer.sv
	timeout 1200 $(BUILD)/stale/tb_cell_writer > $(BUILD)/stale/run.log 2>&1; cat $(BUILD)/stale/run.log
