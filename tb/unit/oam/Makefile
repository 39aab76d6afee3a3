# =============================================================================
# Makefile : OAM unit test, long runs and planted faults
# =============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../../..)
# RTL_DIR can point at a changed copy of rtl/ to see the test fail
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/unit_oam
# a relative BUILD from the environment is taken from the folder of this file
override BUILD := $(abspath $(BUILD))
SEED    ?= 1
SELF    := $(MAKE) --no-print-directory -f $(HERE)/Makefile
VFLAGS  := --binary --timing -O1 -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
           --top-module tb_oam -CFLAGS -O1
# Groups that fail on the RTL and are listed in the known issues. A listed
# group still runs and prints MISS, and fails the target once it passes.
MISSES  :=
SUMMARY := awk -v misses="$(MISSES)" \
             'BEGIN { n = split(misses, m, " "); for (i = 1; i <= n; i++) listed[m[i]] = 1 } \
              /^PASS / && ($$2 in listed) { f++; print "FAIL " $$2 " passes but is listed as a miss" ; next } \
              /^PASS / { p++ } \
              /^FAIL / && ($$2 in listed) && / errors in / { x++; sub(/^FAIL/, "MISS"); print; next } \
              /^FAIL / { f++; print } \
              END { if (p + f + x == 0) { f = 1; print "FAIL no result found" } \
                    print p + 0 " passed, " f + 0 " failed, " x + 0 " listed misses"; exit (f != 0) }'


GROUPS  := ccm_every_interval ccm_tags sequence_config_write rdi_host_and_present tlv_port_state \
           rx_defects_priority maid_first_last_byte expiry_same_cycle table_races remote_256 rx_rate \
           mac_status defect_intervals host_windows gap_count_saturates reset loc_long_intervals

sources  = $(1)/common/switch_pkg.sv $(sort $(wildcard $(1)/oam/oam*.sv)) $(1)/oam/tx_insert.sv

.PHONY: test long mutants clean

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------
# Each group runs alone in its own process. A failed build, a crash, a
# time-out or a missing result line is a failure.
PLAIN   := $(BUILD)/plain/Vtb_oam
LIMIT   ?= 600

define run_group
	@cd $(dir $@) && g=$(notdir $*); timeout $(LIMIT) $(2) +group=$$g +seed=$(SEED) $(3) > $$g.log 2>&1; status=$$?; \
	line=$$(grep -E "^(PASS|FAIL) $$g " $$g.log | tail -n 1); \
	if [ ! -x $(2) ]; then echo "FAIL $$g not built"; \
	elif [ -z "$$line" ]; then echo "FAIL $$g ended without its result (exit status $$status)"; \
	elif [ $$status -ne 0 ]; then echo "FAIL $$g exit status $$status"; \
	else echo "$$line"; fi > $@; cat $@
endef

test:
	@mkdir -p $(BUILD)/plain
	@rm -f $(BUILD)/plain/*.result
	@$(SELF) $(PLAIN) > $(BUILD)/plain/build.log 2>&1 || { tail -n 30 $(BUILD)/plain/build.log; true; }
	@$(SELF) -j 2 $(addprefix $(BUILD)/plain/,$(addsuffix .result,$(GROUPS)))
	@cat $(addprefix $(BUILD)/plain/,$(addsuffix .result,$(GROUPS))) | $(SUMMARY)

# Longer versions of the groups, run at release: 1,203 ticks of every
# interval, the cross-connect of interval 3 to its end, 20,000 CCMs at rate.
long:
	@mkdir -p $(BUILD)/long
	@rm -f $(BUILD)/long/*.result
	@$(SELF) $(PLAIN) > $(BUILD)/plain/build.log 2>&1 || { tail -n 30 $(BUILD)/plain/build.log; true; }
	@$(SELF) -j 2 LIMIT=3600 $(addprefix $(BUILD)/long/,$(addsuffix .result,$(GROUPS)))
	@cat $(addprefix $(BUILD)/long/,$(addsuffix .result,$(GROUPS))) | $(SUMMARY)

$(BUILD)/plain/%.result: $(PLAIN)
	$(call run_group,plain,$(PLAIN),)

$(BUILD)/long/%.result: $(PLAIN)
	$(call run_group,long,$(PLAIN),+long)

$(PLAIN): $(call sources,$(RTL_DIR)) $(HERE)/tb_oam.sv
	@mkdir -p $(dir $@)
	verilator $(VFLAGS) -Mdir $(dir $@)obj -o $@ $(call sources,$(RTL_DIR)) $(HERE)/tb_oam.sv

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# Each fault is planted in its own copy of the RTL and must fail a group that
# passes on the plain RTL.
# loc13           loss of continuity and CCM defect timers end at 13 quarters
# rdi_received    presentRDI includes the received RDI
# maid_last_word  the MAID compare leaves out its last word
# bypass_lost     no bypass between operations on one row of the remote entries
# seq_on_drop     a CCM dropped for a down port keeps its sequence number
MUTANTS             := loc13 rdi_received maid_last_word bypass_lost seq_on_drop
CATCH_loc13          := loc_long_intervals remote_256
CATCH_rdi_received   := rdi_host_and_present expiry_same_cycle
CATCH_maid_last_word := maid_first_last_byte
CATCH_bypass_lost    := expiry_same_cycle table_races
CATCH_seq_on_drop    := tlv_port_state

mutants:
	@mkdir -p $(BUILD)/mutants
	@rm -f $(BUILD)/mutants/*.txt
	@$(SELF) $(PLAIN) > $(BUILD)/plain/build.log 2>&1 || { tail -n 30 $(BUILD)/plain/build.log; true; }
	@$(SELF) -j 2 $(addprefix $(BUILD)/plain/,$(addsuffix .result,$(sort $(foreach m,$(MUTANTS),$(CATCH_$(m))))))
	@for m in $(MUTANTS); do $(SELF) $(BUILD)/mutants/$$m.txt; done
	@cat $(addprefix $(BUILD)/mutants/,$(addsuffix .txt,$(MUTANTS))) | $(SUMMARY)

$(BUILD)/mutants/%.txt:
	@rm -rf $(BUILD)/mutants/$* && mkdir -p $(BUILD)/mutants/$*/rtl
	@cp -r $(RTL_DIR)/common $(RTL_DIR)/oam $(BUILD)/mutants/$*/rtl/
	@if ! python3 $(HERE)/plant_fault.py $* $(BUILD)/mutants/$*/rtl > $(BUILD)/mutants/$*/plant.log 2>&1; then \
	  echo "FAIL mutant $* not planted: $$(tail -n 1 $(BUILD)/mutants/$*/plant.log)" | tee $@; \
	elif ! verilator $(VFLAGS) -Mdir $(BUILD)/mutants/$*/obj -o $(BUILD)/mutants/$*/Vtb_oam \
	    $(BUILD)/mutants/$*/rtl/common/switch_pkg.sv $$(ls $(BUILD)/mutants/$*/rtl/oam/oam*.sv) \
	    $(BUILD)/mutants/$*/rtl/oam/tx_insert.sv $(HERE)/tb_oam.sv > $(BUILD)/mutants/$*/build.log 2>&1; then \
	  echo "FAIL mutant $* did not build" | tee $@; \
	else \
	  $(SELF) -j 2 $(addprefix $(BUILD)/mutants/$*/,$(addsuffix .result,$(CATCH_$*))) > /dev/null; \
	  caught=""; \
	  for g in $(CATCH_$*); do \
	    if grep -q '^FAIL ' $(BUILD)/mutants/$*/$$g.result && grep -q '^PASS ' $(BUILD)/plain/$$g.result; then \
	      caught="$$caught $$g"; fi; \
	  done; \
	  if [ -n "$$caught" ]; then echo "PASS mutant $* caught by$$caught" | tee $@; \
	  else echo "FAIL mutant $* not caught by $(CATCH_$*)" | tee $@; fi; \
	fi

$(BUILD)/mutants/%.result:
	$(call run_group,mutant,$(dir $@)Vtb_oam,)

clean:
	rm -rf $(BUILD)
