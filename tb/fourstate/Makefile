# =============================================================================
# Makefile : four-state run of switch_top in Icarus
# =============================================================================

SHELL       := /bin/bash
ROOT        := ../..
BUILD       := $(ROOT)/build/fourstate
RTL         := $(addprefix $(ROOT)/,$(shell cd $(ROOT) && flow/rtl_files.sh))
MODELS      := $(ROOT)/rtl/mac/sim/ecp5_io_models.sv $(ROOT)/tb/sim/ehxplll_model.sv
TB          := tb_switch_top_ivl.sv
WALL        ?= 900

# SYNTHESIS hides the concurrent assertions, which Icarus 13 cannot parse.
IVFLAGS     := -g2012 -DSYNTHESIS -s tb_switch_top_ivl

# Stand-in: real clocks, resets, ports and host units with the core tied off
HOST        := $(addprefix $(ROOT)/rtl/,common/switch_pkg.sv common/secded_pkg.sv \
               host/host_sync.sv host/host_reset_sync.sv host/spi_slave.sv host/mdio_master.sv \
               host/led_driver.sv top/clock_reset.sv) $(wildcard $(ROOT)/rtl/mac/*.sv)
REG_BUS     := $(ROOT)/rtl/host/reg_bus.sv

.PHONY: test selftest elab-errors

# -----------------------------------------------------------------------------
# Whole top level
# -----------------------------------------------------------------------------
# A compile failure, a time-out or a missing closing line counts as a failure.
define run
	mkdir -p $(BUILD)/$(1); : > $(BUILD)/$(1)/run.log; \
	if iverilog $(IVFLAGS) -o $(BUILD)/$(1)/sim.vvp $(2) $(TB) > $(BUILD)/$(1)/compile.log 2>&1; then \
	  timeout $(WALL) vvp -n $(BUILD)/$(1)/sim.vvp > $(BUILD)/$(1)/run.log 2>&1; status=$$?; \
	  cat $(BUILD)/$(1)/run.log; \
	  [ $$status -eq 124 ] && echo "FAIL wall-clock limit of $(WALL) s"; \
	else \
	  status=1; \
	  grep -v 'sorry: constant selects in always_' $(BUILD)/$(1)/compile.log | sort -u | head -20; \
	  echo "FAIL compile, $$(grep -c ': error:' $(BUILD)/$(1)/compile.log) errors in $(BUILD)/$(1)/compile.log"; \
	fi; \
	awk -v status=$$status \
	  '/^[0-9]+ passed, [0-9]+ failed$$/ { p = $$1; f = $$3; n++ } \
	   END { if (n != 1 || (status != 0 && f == 0)) f++; \
	         print p + 0 " passed, " f " failed"; exit (f != 0) }' $(BUILD)/$(1)/run.log
endef

test:
	@$(call run,top,$(RTL) $(MODELS))

# -----------------------------------------------------------------------------
# Self-check on the stand-in, then on a copy of reg_bus whose interrupt
# enables are left unreset, which must fail
# -----------------------------------------------------------------------------
selftest:
	@mkdir -p $(BUILD)/unreset
	@sed -e '/^ *irq_enable *<= '"'"'0;/d' -e '/^ *irq_enable_core *<= 1'"'"'b0;/d' $(REG_BUS) \
	  > $(BUILD)/unreset/reg_bus.sv
	@test $$(( $$(wc -l < $(REG_BUS)) - $$(wc -l < $(BUILD)/unreset/reg_bus.sv) )) -eq 2 \
	  || { echo "FAIL planted fault not applied"; echo "0 passed, 1 failed"; exit 1; }
	@echo "--- stand-in, must pass"
	@($(call run,standin,$(HOST) $(REG_BUS) standin_top.sv $(MODELS))); \
	good=$$?; \
	echo "--- stand-in with unreset interrupt enables, must fail"; \
	($(call run,unreset,$(HOST) $(BUILD)/unreset/reg_bus.sv standin_top.sv $(MODELS))); \
	bad=$$?; \
	passed=$$(( (good == 0) + (bad != 0) )); \
	echo "$$passed passed, $$(( 2 - passed )) failed"; [ $$passed -eq 2 ]

# -----------------------------------------------------------------------------
# Elaboration errors past the parser, on a copy with positional patterns
# -----------------------------------------------------------------------------
elab-errors:
	@mkdir -p $(BUILD)/positional
	@python3 positional.py $(BUILD)/positional $(RTL) > $(BUILD)/positional/files.txt
	@iverilog $(IVFLAGS) -o $(BUILD)/positional/sim.vvp $$(cat $(BUILD)/positional/files.txt) \
	  $(MODELS) $(TB) > $(BUILD)/positional/compile.log 2>&1; status=$$?; \
	grep -v 'sorry: constant selects in always_' $(BUILD)/positional/compile.log \
	  | grep ': error:\|assert' | sed 's|^.*/positional/||' | sort -t: -k1,1 -k2,2n -u; \
	echo "iverilog exit status $$status"; exit $$status
