# =============================================================================
# Makefile : host side unit tests
# =============================================================================

ROOT  := ../../..
BUILD := $(ROOT)/build/host/tb
RTL   := $(ROOT)/rtl/common/switch_pkg.sv $(wildcard $(ROOT)/rtl/host/*.sv) $(ROOT)/rtl/top/clock_reset.sv
TB    := ehxplll_model.sv tb_host.sv

.PHONY: test clean

test: $(BUILD)/Vtb_host
	$(BUILD)/Vtb_host | tee $(BUILD)/run.log
	grep -q "^[0-9]* passed, 0 failed$$" $(BUILD)/run.log

$(BUILD)/Vtb_host: $(RTL) $(TB)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_host \
	  --Mdir $(BUILD) -o Vtb_host $(RTL) $(TB)

clean:
	rm -rf $(BUILD)
