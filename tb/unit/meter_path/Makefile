# =============================================================================
# Makefile : meter selection, colours at admission and DEI marking
# =============================================================================

ROOT    := $(abspath ../../..)
# RTL_DIR can point at a changed copy of rtl/ to see the test fail
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/meter_path
RTL     := $(RTL_DIR)/common/switch_pkg.sv $(RTL_DIR)/common/secded_pkg.sv \
           $(RTL_DIR)/common/secded_enc.sv $(RTL_DIR)/common/secded_dec.sv \
           $(RTL_DIR)/fwd/classifier.sv $(RTL_DIR)/fwd/admission.sv $(RTL_DIR)/fwd/edit_engine.sv
VFLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j 2
SUMMARY := python3 $(ROOT)/tb/unit/fwd/summary.py

# planted faults, each of which the testbench must catch
FAULTS  := per_class_ignored dei_untagged red_no_copy yellow_admitted dei_unmetered

.PHONY: test run selftest clean

test: run selftest
	@cat $(BUILD)/results.txt $(BUILD)/selftest.txt > $(BUILD)/all.txt
	@$(SUMMARY) $(BUILD)/all.txt

run:
	@rm -f $(BUILD)/results.txt; mkdir -p $(BUILD)/sim
	verilator $(VFLAGS) --top-module tb_meter_path -Mdir $(BUILD)/sim -o tb_meter_path $(RTL) tb_meter_path.sv \
	  > $(BUILD)/build.log 2>&1 || { tail -30 $(BUILD)/build.log; echo "FAIL tb_meter_path did not build" > $(BUILD)/results.txt; exit 1; }
	cd $(BUILD) && timeout 300 ./sim/tb_meter_path > run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' run.log > results.txt; grep '^  error' run.log | head -20; \
	  if [ $$status -ne 0 ]; then echo "FAIL tb_meter_path exit status $$status" >> results.txt; fi

# -----------------------------------------------------------------------------
# Planted faults, each in its own copy of the RTL
# -----------------------------------------------------------------------------
selftest: $(addprefix $(BUILD)/selftest/,$(addsuffix .result,$(FAULTS)))
	@cat $^ > $(BUILD)/selftest.txt; cat $(BUILD)/selftest.txt

$(BUILD)/selftest/%.result: tb_meter_path.sv plant_fault.py $(wildcard $(ROOT)/rtl/*/*.sv)
	@rm -rf $(BUILD)/selftest/$*; mkdir -p $(BUILD)/selftest/$*; cp -r $(ROOT)/rtl $(BUILD)/selftest/$*/rtl
	@if ! python3 plant_fault.py $* $(BUILD)/selftest/$*/rtl > $(BUILD)/selftest/$*.log 2>&1; then \
	  echo "FAIL $* not planted" > $@; \
	elif ! $(MAKE) --no-print-directory run RTL_DIR=$(BUILD)/selftest/$*/rtl BUILD=$(BUILD)/selftest/$* \
	    >> $(BUILD)/selftest/$*.log 2>&1 && ! grep -qE '^(PASS|FAIL) ' $(BUILD)/selftest/$*/results.txt; then \
	  echo "FAIL $* did not build or run" > $@; \
	elif grep -q '^FAIL ' $(BUILD)/selftest/$*/results.txt; then \
	  echo "PASS $* caught by $$(grep '^FAIL' $(BUILD)/selftest/$*/results.txt | cut -d' ' -f2 | tr '\n' ' ')" > $@; \
	else \
	  echo "FAIL $* passed the testbench" > $@; \
	fi

clean:
	rm -rf $(BUILD)
