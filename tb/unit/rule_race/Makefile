# =============================================================================
# Makefile : host table writes raced against lookup, admission and edit
# =============================================================================

ROOT    := $(abspath ../../..)
# RTL_DIR can point at a changed copy of rtl/ to see the test fail
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/rule_race
RTL     := $(RTL_DIR)/common/switch_pkg.sv $(RTL_DIR)/common/secded_pkg.sv \
           $(RTL_DIR)/common/secded_enc.sv $(RTL_DIR)/common/secded_dec.sv \
           $(RTL_DIR)/fwd/classifier.sv $(RTL_DIR)/fwd/admission.sv \
           $(RTL_DIR)/fwd/edit_engine.sv $(RTL_DIR)/fwd/egress_queues.sv \
           $(RTL_DIR)/host/core_regs.sv
MODEL   := $(wildcard $(ROOT)/model/*.py)
VFLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j 2
SUMMARY := python3 $(ROOT)/tb/unit/fwd/summary.py

.PHONY: test run selftest clean

# -----------------------------------------------------------------------------
# Sweep, then the same sweep against a wrong expectation, which must fail
# -----------------------------------------------------------------------------
# The wrong expectation moves the engine's rule read one cycle ahead of its
# issue, so every copy whose rule is written in the cycle before its issue is
# then expected under the old rule.
test: run
	@cd $(BUILD) && timeout 300 ./sim/tb_rule_race +vectors=vectors.txt +wrong_expectation=1 > wrong_expectation.log 2>&1; \
	  caught=$$(grep -c '^FAIL ' wrong_expectation.log); \
	  if [ $$caught -gt 0 ]; then echo "PASS wrong_expectation caught by $$caught checks"; \
	  else echo "FAIL wrong_expectation passed"; fi | tee -a results.txt
	@$(SUMMARY) $(BUILD)/results.txt

run: $(BUILD)/sim/tb_rule_race $(BUILD)/vectors.txt
	@rm -f $(BUILD)/results.txt
	cd $(BUILD) && timeout 300 ./sim/tb_rule_race +vectors=vectors.txt > run.log 2>&1; status=$$?; \
	  grep -E '^  ' run.log | grep -v '^  error' || true; \
	  grep -E '^(PASS|FAIL) ' run.log > results.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL tb_rule_race exit status $$status" >> results.txt; fi

$(BUILD)/vectors.txt: rule_race_vectors.py $(MODEL)
	@mkdir -p $(BUILD)
	python3 rule_race_vectors.py $@

$(BUILD)/sim/tb_rule_race: $(RTL) tb_rule_race.sv
	@mkdir -p $(BUILD)/sim
	verilator $(VFLAGS) --top-module tb_rule_race -Mdir $(BUILD)/sim -o tb_rule_race $(RTL) tb_rule_race.sv \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; exit 1; }

# -----------------------------------------------------------------------------
# Planted faults, each in its own copy of the RTL, must each fail the sweep
# -----------------------------------------------------------------------------
# late_rule_read  the engine reads its rule two cycles after the issue
# no_commit_hold  admission accepts a commit in the cycle of a rule write
# early_refusal   the refusal bit is written from label_refuse alone
# non_ip_labels   the engine pushes labels on a frame neither IPv4 nor MPLS
# ttl_wrap        the engine decrements a TTL of 0 or 1
MUTANTS := late_rule_read no_commit_hold early_refusal non_ip_labels ttl_wrap

selftest: $(addprefix $(BUILD)/selftest/,$(addsuffix .result,$(MUTANTS)))
	@cat $^ > $(BUILD)/selftest.txt; cat $(BUILD)/selftest.txt
	@$(SUMMARY) $(BUILD)/selftest.txt

$(BUILD)/selftest/%.result: rule_race_vectors.py tb_rule_race.sv plant_fault.py $(wildcard $(ROOT)/rtl/*/*.sv)
	@rm -rf $(BUILD)/selftest/$*; mkdir -p $(BUILD)/selftest/$*; cp -r $(ROOT)/rtl $(BUILD)/selftest/$*/rtl
	@if ! python3 plant_fault.py $* $(BUILD)/selftest/$*/rtl > $(BUILD)/selftest/$*.log 2>&1; then \
	  echo "FAIL $* not planted" > $@; \
	elif ! $(MAKE) --no-print-directory run RTL_DIR=$(BUILD)/selftest/$*/rtl BUILD=$(BUILD)/selftest/$* \
	    >> $(BUILD)/selftest/$*.log 2>&1 || ! grep -qE '^(PASS|FAIL) ' $(BUILD)/selftest/$*/results.txt; then \
	  echo "FAIL $* did not build or run" > $@; \
	elif grep -q '^FAIL ' $(BUILD)/selftest/$*/results.txt; then \
	  echo "PASS $* caught by $$(grep '^FAIL' $(BUILD)/selftest/$*/results.txt | cut -d' ' -f2 | tr '\n' ' ')" > $@; \
	else \
	  echo "FAIL $* passed the sweep" > $@; \
	fi

clean:
	rm -rf $(BUILD)
