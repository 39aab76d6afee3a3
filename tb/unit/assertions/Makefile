# =============================================================================
# Makefile : core unit tests with the RTL assertions enabled
# =============================================================================
# The core testbenches of ../core are built again with --assert, so that the
# assertions of the cell writer and cell manager are evaluated. A copy of the
# cell writer that lets a port be picked again right after its grant must
# fail on them.

RTL     := $(abspath ../../../rtl)
CORE_TB := $(abspath ../core)
BUILD   ?= $(abspath ../../../build/assertions)
VFLAGS  := --binary --timing --assert -O2 -Wno-fatal -Wno-TIMESCALEMOD
COMMON  := $(RTL)/common/switch_pkg.sv $(RTL)/common/secded_pkg.sv \
           $(RTL)/common/secded_enc.sv $(RTL)/common/secded_dec.sv
TESTS   := tb_cell_writer tb_cell_manager tb_cell_manager_errors tb_cell_manager_hold
STALE   := $(BUILD)/stale/cell_writer.sv

RTL_tb_cell_writer         := $(RTL)/core/cell_writer.sv
RTL_tb_cell_manager        := $(RTL)/core/cell_manager.sv
RTL_tb_cell_manager_errors := $(RTL)/core/cell_manager.sv
RTL_tb_cell_manager_hold   := $(RTL)/core/cell_manager.sv

.PHONY: test $(TESTS) tb_cell_writer_stale

test:
	@mkdir -p $(BUILD); pass=0; fail=0; \
	for t in $(TESTS); do \
	  if $(MAKE) --no-print-directory $$t > $(BUILD)/$$t.log 2>&1 \
	     && grep -q "^TEST $$t PASS" $(BUILD)/$$t.log && ! grep -q "Assertion failed\|%Error" $(BUILD)/$$t.log; then \
	    pass=$$((pass + 1)); echo "PASS $$t with assertions"; \
	  else \
	    fail=$$((fail + 1)); echo "FAIL $$t (see $(BUILD)/$$t.log)"; \
	  fi; \
	done; \
	$(MAKE) --no-print-directory tb_cell_writer_stale > $(BUILD)/tb_cell_writer_stale.log 2>&1; \
	if grep -q "changed between its pick and its grant\|need for a cell changed" $(BUILD)/tb_cell_writer_stale.log; then \
	  pass=$$((pass + 1)); echo "PASS tb_cell_writer_stale failed on its assertions as required"; \
	else \
	  fail=$$((fail + 1)); echo "FAIL tb_cell_writer_stale: no assertion fired (see $(BUILD)/tb_cell_writer_stale.log)"; \
	fi; \
	echo "$$pass passed, $$fail failed"; \
	test $$fail -eq 0

# A target fails unless its testbench prints its PASS line.
$(TESTS):
	@mkdir -p $(BUILD)
	verilator $(VFLAGS) $(CORE_TB)/lint.vlt --top-module $@ -Mdir $(BUILD)/$@ -o $@ \
	  $(COMMON) $(RTL_$@) $(CORE_TB)/$@.sv
	timeout 1200 $(BUILD)/$@/$@ > $(BUILD)/$@/run.log 2>&1; status=$$?; \
	  cat $(BUILD)/$@/run.log; test $$status -eq 0 && grep -q "^TEST $@ PASS" $(BUILD)/$@/run.log

# Planted fault: the last pick is no longer kept out of the registered requests.
tb_cell_writer_stale:
	@mkdir -p $(dir $(STALE))
	sed 's/request_q <= request & ~pick_q & ~pick;/request_q <= request \& ~pick_q;/' \
	  $(RTL)/core/cell_writer.sv > $(STALE)
	! cmp -s $(STALE) $(RTL)/core/cell_writer.sv
	verilator $(VFLAGS) $(CORE_TB)/lint.vlt --top-module tb_cell_writer -Mdir $(BUILD)/$@ -o $@ \
	  $(COMMON) $(STALE) $(CORE_TB)/tb_cell_writer.sv
	timeout 1200 $(BUILD)/$@/$@ > $(BUILD)/$@/run.log 2>&1; cat $(BUILD)/$@/run.log
