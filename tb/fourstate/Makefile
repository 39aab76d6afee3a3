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

.PHONY: test selftest elab-errors inputs netlist netlist-selftest netlist-ccm rtl rtl-run rtl-selftest rtl-ccm rtl-selftest-ccm rtl-zero-tables FORCE

# -----------------------------------------------------------------------------
# Whole top level
# -----------------------------------------------------------------------------
# A compile failure, a time-out or a missing closing line counts as a failure.
define run
	mkdir -p $(BUILD)/$(1); : > $(BUILD)/$(1)/run.log; \
	if timeout $(WALL) iverilog $(IVFLAGS) $(3) -o $(BUILD)/$(1)/sim.vvp $(2) $(TB) > $(BUILD)/$(1)/compile.log 2>&1; then \
	  timeout $(WALL) vvp -n $(BUILD)/$(1)/sim.vvp $(4) 2>&1 | while IFS= read -r line; do \
	    printf '%(%T)T %s\n' -1 "$$line"; done > $(BUILD)/$(1)/run.log; status=$${PIPESTATUS[0]}; \
	  cat $(BUILD)/$(1)/run.log; \
	  [ $$status -eq 124 ] && echo "FAIL wall-clock limit of $(WALL) s"; \
	else \
	  status=1; \
	  [ -s $(BUILD)/$(1)/compile.log ] || echo "FAIL compile stopped by the wall-clock limit of $(WALL) s"; \
	  grep -v 'sorry: constant selects in always_' $(BUILD)/$(1)/compile.log | sort -u | head -20; \
	  echo "FAIL compile, $$(grep -c ': error:' $(BUILD)/$(1)/compile.log) errors in $(BUILD)/$(1)/compile.log"; \
	fi; \
	awk -v status=$$status \
	  '{ sub(/^[0-9:]+ /, "") } /^[0-9]+ passed, [0-9]+ failed$$/ { p = $$1; f = $$3; n++ } \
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

# -----------------------------------------------------------------------------
# Synthesized netlist, with the Yosys ECP5 cell models of the installation
# -----------------------------------------------------------------------------
NETLIST     ?= $(ROOT)/build/netlist/switch_top_sim.v
SYNTH_JSON  := $(ROOT)/build/synth/switch_top.json
CELLS       := $(shell yosys-config --datdir)/ecp5
LIBRARY     := $(BUILD)/cells
CELL_MODELS := $(LIBRARY)/dp16kd_model.sv trellis_ff_ivl.sv $(LIBRARY)/cells_sim.v
NET_WALL    ?= 1020
NET_SPAN    ?= 20000
NET_FLAGS   := -DNO_INCLUDES -I $(LIBRARY) -I $(CELLS)
NET_ARGS    = +check_ns=$(NET_SPAN) +progress $(NET_EXTRA)
LABEL_WALL  ?= 5400
METER_WALL  ?= 5400
CCM_WALL    ?= 10800

# Written only when missing, as make netlist-smoke does it
$(NETLIST): | $(SYNTH_JSON)
	mkdir -p $(dir $@)
	cd $(ROOT) && env IN=$(SYNTH_JSON:$(ROOT)/%=%) OUT=$(@:$(ROOT)/%=%) \
	  yosys -q -l $(dir $(@:$(ROOT)/%=%))yosys.log -c flow/netlist_sim.tcl

# Icarus takes the first declaration of a module as an error, not a choice, so
# the copy drops the DP16KD black box and TRELLIS_FF, which the project models
# replace. NO_INCLUDES leaves out the Diamond wrapper cells, which the netlist
# does not use. TRELLIS_FF of the library also starts at its set or reset
# value, where the project model starts at X.
$(LIBRARY)/cells_sim.v: $(CELLS)/cells_sim.v $(CELLS)/common_sim.vh
	mkdir -p $(LIBRARY)
	sed '/^(\* blackbox \*)$$/,/^endmodule/d' $(CELLS)/cells_sim.v > $@.tmp
	sed '/^module TRELLIS_FF(/,/^endmodule/d' $(CELLS)/common_sim.vh > $(LIBRARY)/common_sim.vh
	test $$(grep -c '^module DP16KD' $@.tmp) -eq 0 -a $$(grep -c '^module DP16KD' $(CELLS)/cells_sim.v) -eq 1
	test $$(grep -c '^module TRELLIS_FF' $(LIBRARY)/common_sim.vh) -eq 0 -a $$(grep -c '^module TRELLIS_FF' $(CELLS)/common_sim.vh) -eq 1
	mv $@.tmp $@

# Icarus 13 has no unpacked array parameters, which the block RAM model uses
$(LIBRARY)/dp16kd_model.sv: $(ROOT)/tb/top/dp16kd_model.sv dp16kd_ivl.py
	mkdir -p $(LIBRARY)
	python3 dp16kd_ivl.py $< $@

# Speed is measured from the progress lines, which carry the wall clock. The
# label and meter runs go beside the idle one, each with its own limit,
# because each waits more than 100 us for the ports and the tables before its
# frame.
netlist: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory WALL=$(LABEL_WALL) netlist-run NAME=netlist-label NET_FILE=$(NETLIST) \
	  NET_EXTRA=+frame=label > $(BUILD)/netlist-label.out 2>&1 & label=$$!; \
	$(MAKE) --no-print-directory WALL=$(METER_WALL) netlist-run NAME=netlist-meter NET_FILE=$(NETLIST) \
	  NET_EXTRA=+frame=meter > $(BUILD)/netlist-meter.out 2>&1 & meter=$$!; \
	echo "--- netlist, idle"; \
	$(MAKE) --no-print-directory WALL=$(NET_WALL) netlist-run NAME=netlist NET_FILE=$(NETLIST); idle=$$?; \
	wait $$label; label=$$?; \
	wait $$meter; meter=$$?; \
	echo "--- netlist, label frame"; cat $(BUILD)/netlist-label.out; \
	echo "--- netlist, meter frame"; cat $(BUILD)/netlist-meter.out; \
	passed=$$(( (idle == 0) + (label == 0) + (meter == 0) )); \
	echo "$$passed passed, $$(( 3 - passed )) failed"; [ $$passed -eq 3 ]

netlist-run:
	@start=$$(date +%s); \
	($(call run,$(NAME),$(NET_FILE) $(CELL_MODELS) $(MODELS),$(NET_FLAGS),$(NET_ARGS))); status=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s, compile $$(stat -c %Y $(BUILD)/$(NAME)/sim.vvp 2>/dev/null | \
	  awk -v s=$$start '{ print $$1 - s }') s"; exit $$status

# Bad input: a netlist copy whose irq_n driver is replaced by 1'bx must fail
# on irq_n
# A CCM run: a MEP with its MAID and remote entry, the remote MEP's CCM, the
# bytes of the MEP's first CCM and the remote entry read back. It lasts until
# the MEP's visit at 208 us. On the netlist it fails and is a listed miss of
# the release run. mep_op_pending of the receive half has no reset and loads
# mep_we at the first core_clk edge, before the reset synchronizer has set.
# The RTL starts both flops at 0, but the netlist carries no initial value
# and the flop model starts unknown.
netlist-ccm: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory WALL=$(CCM_WALL) netlist-run NAME=netlist-ccm NET_FILE=$(NETLIST) NET_EXTRA=+frame=ccm

netlist-selftest: $(NETLIST) $(CELL_MODELS)
	@mkdir -p $(BUILD)/netlist-bad
	@sed -e 's/^    \.Z(irq_n)$$/    .Z()/' -e 's/^  wire irq_n;$$/  wire irq_n;\n  assign irq_n = 1'"'"'bx;/' \
	  $(NETLIST) > $(BUILD)/netlist-bad/switch_top_sim.v
	@test $$(grep -c "assign irq_n = 1'bx;" $(BUILD)/netlist-bad/switch_top_sim.v) -eq 1 \
	  -a $$(grep -c '^    \.Z(irq_n)$$' $(BUILD)/netlist-bad/switch_top_sim.v) -eq 0 \
	  || { echo "FAIL planted fault not applied"; echo "0 passed, 1 failed"; exit 1; }
	@echo "--- netlist with irq_n tied to X, must fail"
	@$(MAKE) --no-print-directory WALL=$(NET_WALL) NET_SPAN=16000 netlist-run NAME=netlist-bad \
	  NET_FILE=$(BUILD)/netlist-bad/switch_top_sim.v; bad=$$?; \
	grep -q 'FAIL .*irq_n known after reset' $(BUILD)/netlist-bad/run.log; seen=$$?; \
	passed=$$(( bad != 0 && seen == 0 )); echo "$$passed passed, $$(( 1 - passed )) failed"; [ $$passed -eq 1 ]

# -----------------------------------------------------------------------------
# RTL elaborated by Yosys without synthesis, memories kept as arrays
# -----------------------------------------------------------------------------
# RTL_ROOT may name another checkout, such as an exported commit.
RTL_ROOT    ?= $(ROOT)
RTL_BUILD   := $(ROOT)/build/fourstate_rtl
ELAB        := $(RTL_BUILD)/switch_top_elab.v
FRAMES      ?= none unicast broadcast label meter
TABLES      := table_even table_odd rule_ram

# A memory that the written Verilog starts at a value the RTL does not give
# would hide reads of unwritten entries, so the tables must be there and every
# initial value must come from the RTL.
define initial_values
	python3 elab_inits.py $(1) --tables $(TABLES) \
	  --rtl $$(cd $(RTL_ROOT) && flow/rtl_files.sh | sed 's|^|$(RTL_ROOT)/|')
endef

# Copy of $(2) in $(3) with the memories named in $(1) cleared
define clear_memories
	awk -v names="$(1)" \
	  'BEGIN { n = split(names, t, " "); for (i = 1; i <= n; i++) want[t[i]] = 1 } \
	   { print } \
	   /^  reg .* \[[0-9]+:0\];$$/ && ($$(NF - 1) in want) { \
	     depth = $$NF; sub(/^\[/, "", depth); sub(/:0\];$$/, "", depth); \
	     printf "  initial for (int i = 0; i <= %d; i++) %s[i] = '"'"'0;\n", depth, $$(NF - 1) }' $(2) > $(3)
endef

# The stamp holds the checkout and a hash of every source, and is rewritten
# only when they change, so another checkout or an edit elaborates again.
RTL_STAMP   := $(RTL_BUILD)/rtl_sources.txt

$(RTL_STAMP): FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; (echo $(abspath $(RTL_ROOT)); cd $(RTL_ROOT) && flow/rtl_files.sh | xargs sha256sum) > $$new \
	  && { cmp -s $$new $@ && rm $$new || mv $$new $@; }

FORCE:

$(ELAB): $(RTL_STAMP) $(ROOT)/flow/elab_rtl.tcl
	mkdir -p $(RTL_BUILD)
	env RTL="$$(cd $(RTL_ROOT) && flow/rtl_files.sh | sed 's|^|$(abspath $(RTL_ROOT))/|' | tr '\n' ' ')" \
	  OUT=$(abspath $@.tmp) yosys -q -l $(RTL_BUILD)/yosys.log -c $(ROOT)/flow/elab_rtl.tcl
	$(call initial_values,$@.tmp)
	mv $@.tmp $@

# One run per entry of FRAMES: none leaves every port idle, unicast and
# broadcast send one frame once the ports are up, label writes a flow entry
# and two rules first and checks the bytes of both label copies, and meter
# writes a meter, a rule and a flow entry, checks the bytes of the yellow copy
# and reads the meter counters. Each run leaves the values of every signal at
# the end of its window in snapshot.vcd.
# Inputs that the RTL and netlist runs share, built once before a release run
# starts them side by side
inputs: $(ELAB) $(CELL_MODELS)

rtl: $(ELAB)
	@$(MAKE) --no-print-directory rtl-run NAME=rtl ELAB_FILE=$(ELAB)

rtl-run: BUILD := $(RTL_BUILD)
rtl-run:
	@passed=0; failed=0; \
	for frame in $(FRAMES); do \
	  echo "--- $(NAME), frame $$frame"; \
	  args="$(RUN_ARGS) +snapshot=$(BUILD)/$(NAME)/$$frame/snapshot.vcd $$([ $$frame = none ] || echo +frame=$$frame)"; \
	  if ($(call run,$(NAME)/$$frame,$(ELAB_FILE) $(MODELS),,$$args)); then \
	    passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 -a $$passed -gt 0 ]

# -----------------------------------------------------------------------------
# Tables cleared in a copy, as the device starts after configuration
# -----------------------------------------------------------------------------
ZERO        := $(RTL_BUILD)/zero/switch_top_elab.v

$(ZERO): $(ELAB)
	mkdir -p $(dir $@)
	$(call clear_memories,$(TABLES),$<,$@.tmp)
	test $$(grep -c "^  initial for (int i = 0; i <= [0-9]*; i++) [a-z_]*\[i\] = '0;$$" $@.tmp) -eq 4
	mv $@.tmp $@

# The CCM run on the elaborated RTL, and its self-test, in which a run that
# expects the next sequence number must fail the byte compare of the CCM and
# the sequence number of the remote entry
rtl-ccm: $(ELAB)
	@$(MAKE) --no-print-directory rtl-run NAME=rtl-ccm ELAB_FILE=$(ELAB) FRAMES=ccm

rtl-selftest-ccm: $(ELAB)
	@$(MAKE) --no-print-directory rtl-run NAME=wrong-sequence ELAB_FILE=$(ELAB) FRAMES=ccm RUN_ARGS=+wrong_sequence; \
	later=$$?; log=$(RTL_BUILD)/wrong-sequence/ccm/run.log; \
	numbered=$$(grep -c 'FAIL .*port 0 sends the .* bytes of the CCM of MEP\|FAIL .*remote entry [0-9]* holds sequence' $$log); \
	slips=$$(grep -c 'FAIL ' $$log); \
	if [ $$later -ne 0 ] && [ $$numbered -eq 2 ] && [ $$slips -eq 2 ]; then echo "1 passed, 0 failed"; \
	else echo "0 passed, 1 failed: $$slips failures, $$numbered of them on the sequence number"; false; fi

rtl-zero-tables: $(ZERO)
	@$(MAKE) --no-print-directory rtl-run NAME=zero ELAB_FILE=$(ZERO)

# -----------------------------------------------------------------------------
# Self-check of the RTL run
# -----------------------------------------------------------------------------
# Bad inputs: a copy whose irq_n is tied to X must fail the idle run on irq_n,
# the initial-value check must refuse a copy in which the queue link RAMs,
# which the RTL leaves unset, are cleared, a label run that writes one wrong
# label bit into the flow table must fail the byte compare of both copies, and
# a meter run that expects green must fail the byte compare and both counter
# checks.
rtl-selftest: $(ELAB)
	@mkdir -p $(RTL_BUILD)/irq-x $(RTL_BUILD)/cleared
	@sed 's/^  assign irq_n = ~ irq;$$/  assign irq_n = 1'"'"'bx;/' $(ELAB) > $(RTL_BUILD)/irq-x/switch_top_elab.v
	@$(call clear_memories,next_ram,$(ELAB),$(RTL_BUILD)/cleared/switch_top_elab.v)
	@test $$(grep -c "^  assign irq_n = 1'bx;$$" $(RTL_BUILD)/irq-x/switch_top_elab.v) -eq 1 \
	  -a $$(grep -c "^  initial for .* next_ram\[i\] = '0;$$" $(RTL_BUILD)/cleared/switch_top_elab.v) -eq 2 \
	  || { echo "FAIL planted fault not applied"; echo "0 passed, 1 failed"; exit 1; }
	@echo "--- elaborated RTL with irq_n tied to X, must fail"
	@$(MAKE) --no-print-directory rtl-run NAME=irq-x ELAB_FILE=$(RTL_BUILD)/irq-x/switch_top_elab.v \
	  FRAMES=none RUN_ARGS=+check_ns=16000; bad=$$?; \
	grep -q 'FAIL .*irq_n known after reset' $(RTL_BUILD)/irq-x/none/run.log; seen=$$?; \
	echo "--- initial values of a copy with cleared queue link RAMs, must fail"; \
	$(call initial_values,$(RTL_BUILD)/cleared/switch_top_elab.v); cleared=$$?; \
	echo "--- elaborated RTL, label frame with a wrong label bit in the table, must fail"; \
	$(MAKE) --no-print-directory rtl-run NAME=wrong-label ELAB_FILE=$(ELAB) FRAMES=label RUN_ARGS=+wrong_label; \
	wrong=$$?; log=$(RTL_BUILD)/wrong-label/label/run.log; \
	compared=$$(grep -c 'FAIL .*port [15] sends the .* bytes of the label copy' $$log); \
	others=$$(grep -c 'FAIL ' $$log); \
	echo "--- elaborated RTL, meter frame expected green, must fail"; \
	$(MAKE) --no-print-directory rtl-run NAME=wrong-meter ELAB_FILE=$(ELAB) FRAMES=meter RUN_ARGS=+wrong_meter; \
	green=$$?; log=$(RTL_BUILD)/wrong-meter/meter/run.log; \
	colored=$$(grep -c 'FAIL .*port 6 sends the .* bytes of the green copy\|FAIL .*meter [0-9]* counts' $$log); \
	misses=$$(grep -c 'FAIL ' $$log); \
	passed=$$(( (bad != 0 && seen == 0) + (cleared != 0) + (wrong != 0 && compared == 2 && others == 2) \
	  + (green != 0 && colored == 3 && misses == 3) )); \
	echo "$$passed passed, $$(( 4 - passed )) failed"; [ $$passed -eq 4 ]
