# =============================================================================
# Makefile : build, test and implementation targets
# =============================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD      ?= build
TOP        := switch_top
SEED       ?= 1
RTL        := $(shell flow/rtl_files.sh)
SIM_MODELS := $(wildcard rtl/mac/sim/*.sv) flow/lint_cells.sv
LPF        := rtl/top/switch.lpf
FLOORPLAN  := flow/floorplan.py
DEVICE     := --85k --package CABGA756 --speed 8
SYNTH_JSON := $(BUILD)/synth/$(TOP).json
STAGE      := python3 flow/stage.py
PNR_DIR    ?= $(BUILD)/pnr/seed$(SEED)

.PHONY: ooc-cell-core ooc-meter ooc-oam ooc-local ooc-trap ooc-admission ooc-insert ooc-regs ooc-spi ooc-regbus ooc-mac ooc-r4 unit-util unit-util-oam unit-util-label release test lint unit model-test sim-short sim-long sim-meter sim-meter-long sim-oam sim-oam-long sim-reset-write fourstate synth pnr pnr-ci pnr-seeds congestion pack model coverage netlist netlist-smoke netlist-cases netlist-meter netlist-oam clean

# -----------------------------------------------------------------------------
# CI entry: every check in parallel, one summary line
# -----------------------------------------------------------------------------
test:
	python3 flow/run_checks.py

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-MULTITOP -Wno-TIMESCALEMOD --top-module $(TOP) \
	  -DSYNTHESIS $(RTL) $(SIM_MODELS)
	yosys -q -p "read_slang -D SYNTHESIS --top $(TOP) -v $$(yosys-config --datdir)/ecp5/cells_bb.v $(RTL); hierarchy -check -top $(TOP)"

unit:
	@set -e; for d in tb/unit/*/; do $(MAKE) -C $$d test; done

model-test:
	python3 -m pytest -q model/tests

sim-short:
	python3 tb/top/run_suite.py --tag short

sim-long:
	python3 tb/top/run_suite.py --tag long -j 8

# Metered cases need the meter runner, which predicts colors from the monitor
sim-meter:
	python3 tb/top/run_meter_suite.py --tag meter-short -j 4

sim-meter-long:
	python3 tb/top/run_meter_suite.py --tag meter-long -j 4

# Service OAM cases need the OAM runner, which replays the model at the monitored cycles
sim-oam:
	python3 tb/top/run_oam_suite.py --tag oam-short -j 5

sim-oam-long:
	python3 tb/top/run_oam_suite.py --tag oam-long -j 4

# Board reset in each cycle of a MEP and a MAID table write, after the
# runner's own checks are seen to fail on changed results
RESET_WORK ?= $(BUILD)/tb/reset_write
sim-reset-write:
	python3 tb/top/run_reset_write.py --self-test
	python3 tb/top/run_reset_write.py -j 8 --work $(RESET_WORK)

fourstate:
	$(MAKE) -C tb/fourstate test

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
synth:
	mkdir -p $(BUILD)/synth
	$(STAGE) $(BUILD)/synth/stamp $(SYNTH_JSON) -i $(RTL) flow/synth.tcl -- \
	  env RTL="$(RTL)" OUT=$(SYNTH_JSON) yosys -q -l $(BUILD)/synth/yosys.log -c flow/synth.tcl
	python3 flow/report_util.py synth $(BUILD)/synth/yosys.log | tee $(BUILD)/synth/summary.txt

# -----------------------------------------------------------------------------
# Place and route
# -----------------------------------------------------------------------------
# Sign-off run: every clock must be met, so nextpnr fails otherwise. A seed
# still routing after PNR_LIMIT seconds fails too, so that one congested seed
# cannot hold a release run.
PNR_LIMIT  ?= 9000
pnr: synth
	mkdir -p $(PNR_DIR)
	$(STAGE) $(PNR_DIR)/stamp $(PNR_DIR)/$(TOP).config -i $(SYNTH_JSON) $(LPF) $(FLOORPLAN) -- \
	  timeout $(PNR_LIMIT) nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) --seed $(SEED) \
	    --placer static --pre-place $(FLOORPLAN) --report $(PNR_DIR)/report.json --write $(PNR_DIR)/routed.json \
	    --sdf $(PNR_DIR)/routed.sdf --textcfg $(PNR_DIR)/$(TOP).config -l $(PNR_DIR)/nextpnr.log
	python3 flow/report_util.py pnr $(PNR_DIR) | tee $(PNR_DIR)/summary.txt
	python3 flow/check_crossings.py $(PNR_DIR)/nextpnr.log | tee $(PNR_DIR)/crossings.txt
	python3 flow/check_hold.py $(PNR_DIR)/nextpnr.log $(PNR_DIR)/routed.sdf | tee $(PNR_DIR)/hold.txt
	python3 flow/check_rx_delay.py $(PNR_DIR)/$(TOP).config | tee $(PNR_DIR)/rx_delay.txt
	python3 flow/setup_paths.py --sdf $(PNR_DIR)/routed.sdf --log $(PNR_DIR)/nextpnr.log --json $(PNR_DIR)/routed.json \
	  --clock core_clk --top 15 --detail 3 > $(PNR_DIR)/paths.txt

# Pack check for CI: the bitstream must build; timing is reported, not required.
# Seeds route side by side and the first to finish is packed.
CI_SEEDS   ?= 1 2 3 4
pnr-ci: synth
	mkdir -p $(BUILD)/pnr/ci
	$(STAGE) $(BUILD)/pnr/ci/stamp $(BUILD)/pnr/ci/$(TOP).config -i $(SYNTH_JSON) $(LPF) $(FLOORPLAN) flow/pack_race.py -- \
	  python3 flow/pack_race.py $(BUILD)/pnr/ci $(CI_SEEDS) -- $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) \
	    --placer static --pre-place $(FLOORPLAN) --timing-allow-fail
	-python3 flow/report_util.py pnr $(BUILD)/pnr/ci
	python3 flow/check_crossings.py $(BUILD)/pnr/ci/nextpnr.log
	python3 flow/check_rx_delay.py $(BUILD)/pnr/ci/$(TOP).config

pnr-seeds: synth
	$(MAKE) -j4 pnr-seed-1 pnr-seed-2 pnr-seed-3 pnr-seed-4
	python3 flow/seeds_summary.py $(BUILD)/pnr | tee $(BUILD)/pnr/seeds.txt

pnr-seed-%:
	-$(MAKE) pnr SEED=$*

# Routing demand of one seed's placement, estimated before routing. The
# script ends the run after placement, so only its report decides.
CONGESTION := $(abspath $(BUILD))/congestion/seed$(SEED).txt
congestion: synth
	mkdir -p $(dir $(CONGESTION))
	rm -f $(CONGESTION)
	-env CONGESTION_OUT=$(CONGESTION) CONGESTION_STOP=1 nextpnr-ecp5 $(DEVICE) --json $(SYNTH_JSON) --lpf $(LPF) \
	  --seed $(SEED) --placer static --pre-place $(FLOORPLAN) --pre-route flow/congestion_map.py \
	  -l $(dir $(CONGESTION))nextpnr-seed$(SEED).log > /dev/null
	grep -q '^map ' $(CONGESTION)
	head -n 13 $(CONGESTION)

# Cell writer and cell manager alone, three seeds, at a third above core_clk
ooc-cell-core:
	flow/ooc.sh cell_core_ooc $(BUILD)/ooc/cell_core 125 "1 2 3" flow/ooc/cell_core_ooc.sv

# Meter alone, three seeds, at 125 MHz
ooc-meter:
	flow/ooc.sh meter $(BUILD)/ooc/meter 125 "1 2 3" rtl/fwd/meter.sv

# Release 4.0 units alone, three seeds, at 125 MHz
OOC_OAM := $(wildcard rtl/oam/oam*.sv)

ooc-oam:
	flow/ooc.sh oam $(BUILD)/ooc/oam 125 "1 2 3" $(OOC_OAM)

ooc-local:
	flow/ooc.sh local_port $(BUILD)/ooc/local_port 125 "1 2 3" rtl/oam/local_port.sv

ooc-trap:
	flow/ooc.sh classifier_trap $(BUILD)/ooc/classifier_trap 125 "1 2 3" rtl/fwd/classifier_trap.sv

ooc-admission:
	flow/ooc.sh admission_core $(BUILD)/ooc/admission 125 "1 2 3" rtl/fwd/admission.sv

ooc-insert:
	flow/ooc.sh tx_insert $(BUILD)/ooc/tx_insert 125 "1 2 3" rtl/oam/tx_insert.sv

ooc-regs:
	flow/ooc.sh core_regs $(BUILD)/ooc/core_regs 125 "1 2 3" rtl/host/core_regs.sv

ooc-spi:
	flow/ooc.sh spi_slave $(BUILD)/ooc/spi_slave 125 "1 2 3" rtl/host/spi_slave.sv

ooc-regbus:
	flow/ooc.sh reg_bus $(BUILD)/ooc/reg_bus 125 "1 2 3" rtl/host/reg_bus.sv rtl/host/host_sync.sv

# The MAC's change lies in its TX FIFO. mac_port_core itself holds the DDR
# and delay cells of its pins, which need placed I/O, so it is not run alone.
ooc-mac:
	flow/ooc.sh frame_fifo $(BUILD)/ooc/frame_fifo 125 "1 2 3" rtl/mac/frame_fifo.sv rtl/mac/mac_sync.sv rtl/mac/mac_reset_sync.sv

ooc-r4: ooc-oam ooc-local ooc-trap ooc-admission ooc-insert ooc-regs ooc-spi ooc-regbus ooc-mac

pack:
	ecppack --compress $(PNR_DIR)/$(TOP).config $(PNR_DIR)/$(TOP).bit
	test -s $(PNR_DIR)/$(TOP).bit

# -----------------------------------------------------------------------------
# Release: every full-size run, outside CI
# -----------------------------------------------------------------------------
release:
	python3 flow/release.py

# -----------------------------------------------------------------------------
# Protocol models, outside CI
# -----------------------------------------------------------------------------
model:
	$(MAKE) -C murphi model

# -----------------------------------------------------------------------------
# Utilization of the upgrade units, each synthesized alone
# -----------------------------------------------------------------------------
unit-util:
	python3 flow/unit_util.py --mode meter --out $(BUILD)/util/meter --base runs/meter-baseline.json --check

unit-util-oam:
	python3 flow/unit_util.py --mode oam --out $(BUILD)/util/oam --base runs/oam-baseline.json --check

unit-util-label:
	python3 flow/unit_util.py --mode label --out $(BUILD)/util/label --base runs/label-baseline.json --check

# -----------------------------------------------------------------------------
# Line coverage of every top-level case, outside CI
# -----------------------------------------------------------------------------
coverage:
	python3 flow/coverage.py --out $(BUILD)/coverage -j 4 --since 7726fc4 --since 35cfb79 --since ab51f2c

# -----------------------------------------------------------------------------
# Smoke test of the synthesized netlist, outside CI
# -----------------------------------------------------------------------------
# The Verilator build of the netlist takes far longer than the RTL one, so the
# cases are short and a step that exceeds its timeout fails.
NETLIST := $(BUILD)/netlist/$(TOP)_sim.v

netlist-smoke: netlist-cases netlist-meter netlist-oam

netlist: synth
	mkdir -p $(BUILD)/netlist
	$(STAGE) $(BUILD)/netlist/stamp $(NETLIST) -i $(SYNTH_JSON) flow/netlist_sim.tcl -- \
	  env IN=$(SYNTH_JSON) OUT=$(NETLIST) yosys -q -l $(BUILD)/netlist/yosys.log -c flow/netlist_sim.tcl

netlist-cases: netlist
	python3 tb/top/run_case.py --netlist $(NETLIST) --timeout 3600 tests/cases/flood_edits.json
	python3 tb/top/run_case.py --netlist $(NETLIST) --timeout 3600 tests/cases/unicast_pairs.json
	python3 tb/top/run_case.py --netlist $(NETLIST) --timeout 3600 tests/cases/label_push_matrix.json
	python3 tb/top/run_case.py --netlist $(NETLIST) --timeout 3600 tests/cases/label_netlist_matrix.json

# One ingress port per meter and CIR = EIR = 0, so no timing moves a color
netlist-meter: netlist
	python3 tb/top/run_meter_case.py --netlist $(NETLIST) --timeout 3600 tests/cases/meter_netlist.json

netlist-oam: netlist
	python3 tb/top/run_oam_netlist.py --netlist $(NETLIST) --timeout 7200 tests/cases/oam_netlist.json

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/tb $(BUILD)/ci
include flow/images.mk
