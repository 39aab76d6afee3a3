# =============================================================================
# Makefile : mac_port unit testbench, lint, synthesis and standalone timing
# =============================================================================

ROOT    := ../../..
BUILD   := $(ROOT)/build/mac
RTL     := $(ROOT)/rtl/common/switch_pkg.sv \
           $(ROOT)/rtl/mac/mac_sync.sv $(ROOT)/rtl/mac/mac_reset_sync.sv \
           $(ROOT)/rtl/mac/mac_crc32.sv $(ROOT)/rtl/mac/frame_fifo.sv \
           $(ROOT)/rtl/mac/rx_mac.sv $(ROOT)/rtl/mac/tx_mac.sv \
           $(ROOT)/rtl/mac/rgmii_rx_io.sv $(ROOT)/rtl/mac/rgmii_tx_io.sv \
           $(ROOT)/rtl/mac/mac_port.sv
MODELS  := $(ROOT)/rtl/mac/sim/ecp5_io_models.sv
SIM     := $(BUILD)/sim/Vtb_mac_port
SMOKE   := $(BUILD)/ivl/smoke.vvp
DEVICE  := --85k --package CABGA756 --speed 8
SEED    ?= 1

.PHONY: test lint synth timing mutants clean

# -----------------------------------------------------------------------------
# Testbench
# -----------------------------------------------------------------------------
# A run that ends without its closing line counts as one more failure.
test: lint $(SIM) $(SMOKE)
	@vvp -n $(SMOKE) > $(BUILD)/ivl/smoke.log; smoke=$$?; cat $(BUILD)/ivl/smoke.log; \
	$(SIM) +verilator+quiet > $(BUILD)/sim/test.log; sim=$$?; cat $(BUILD)/sim/test.log; \
	awk -v status=$$((smoke + sim)) \
	  '/^[0-9]+ passed, [0-9]+ failed$$/ { p += $$1; f += $$3; n++ } \
	   END { if (n != 2 || (status != 0 && f == 0)) f++; \
	         print p " passed, " f " failed"; exit (f != 0) }' \
	  $(BUILD)/ivl/smoke.log $(BUILD)/sim/test.log

# four-state run in Icarus
$(SMOKE): tb_mac_port_ivl.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/ivl
	iverilog -g2012 -o $@ -s tb_mac_port_ivl $(RTL) $(MODELS) tb_mac_port_ivl.sv

$(SIM): tb_mac_port.sv $(RTL) $(MODELS)
	mkdir -p $(BUILD)/sim
	verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1fs --top-module tb_mac_port \
	  -Mdir $(BUILD)/sim/obj $(DEFINES) $(RTL) $(MODELS) tb_mac_port.sv -o ../Vtb_mac_port

lint:
	verilator --lint-only -Wall --timing --top-module mac_port lint.vlt $(RTL) $(MODELS)

# -----------------------------------------------------------------------------
# Synthesis with the I/O cells, then timing with fabric stand-ins for them
# -----------------------------------------------------------------------------
synth:
	mkdir -p $(BUILD)/synth
	yosys -q -l $(BUILD)/synth/yosys.log -p "read_verilog -lib +/ecp5/cells_bb.v; \
	  read_slang $(RTL) --top mac_port; synth_ecp5 -top mac_port; stat" > /dev/null
	grep -A16 'Number of cells\|cells$$' $(BUILD)/synth/yosys.log | tail -16

timing:
	mkdir -p $(BUILD)/timing
	yosys -q -l $(BUILD)/timing/yosys.log -p "read_slang ooc_io_stub.sv $(RTL) --top mac_port; \
	  synth_ecp5 -top mac_port -json $(BUILD)/timing/mac_port.json" > /dev/null
	nextpnr-ecp5 $(DEVICE) --out-of-context --json $(BUILD)/timing/mac_port.json \
	  --pre-pack ooc_clocks.py --placer static --threads 1 --seed $(SEED) \
	  -l $(BUILD)/timing/nextpnr.log > /dev/null 2>&1; status=$$?; \
	  grep 'Max frequency' $(BUILD)/timing/nextpnr.log | tail -3; exit $$status

clean:
	rm -rf $(BUILD)/sim $(BUILD)/synth $(BUILD)/timing

# -----------------------------------------------------------------------------
# Planted faults, each must make the testbench fail
# -----------------------------------------------------------------------------
mutants:
	python3 mutants.py
