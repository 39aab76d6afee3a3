# =============================================================================
# Makefile : meter unit test and planted faults
# =============================================================================

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../../..)
# RTL_DIR can point at a changed copy of rtl/ to see the test fail
RTL_DIR ?= $(ROOT)/rtl
BUILD   ?= $(ROOT)/build/unit_meter
SEED    ?= 1
PKG     := $(RTL_DIR)/common/switch_pkg.sv
METER   := $(RTL_DIR)/fwd/meter.sv
SELF    := $(MAKE) --no-print-directory -f $(HERE)/Makefile
VFLAGS  := --binary --timing -O1 -j 1 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
           --top-module tb_meter -CFLAGS -O1

PLAIN   := $(BUILD)/plain/Vtb_meter
MUTANT  := $(BUILD)/mutants/obj/Vtb_meter
PLANTED := end_reason colour_mode coupling
MUTANTS := $(PLANTED) short_frame
COPIES  := $(foreach f,$(PLANTED),$(BUILD)/mutants/meter_$(f).sv)
SUMMARY := awk '/^PASS / { p++ } /^FAIL / { f++ } \
             END { if (p + f == 0) f = 1; print p + 0 " passed, " f + 0 " failed"; exit (f != 0) }'

.PHONY: test mutant run run-mutants clean

# -----------------------------------------------------------------------------
# Test: the meter against the model, then every planted fault must fail
# -----------------------------------------------------------------------------
# Both binaries are built side by side first; a failed build shows up below.
test:
	@mkdir -p $(BUILD)
	@$(SELF) -k -j 2 $(PLAIN) $(MUTANT) > $(BUILD)/build.log 2>&1 || true
	@$(SELF) run
	@$(SELF) run-mutants
	@cat $(BUILD)/plain.txt $(BUILD)/mutants.txt | $(SUMMARY)

mutant:
	@mkdir -p $(BUILD)
	@$(SELF) run-mutants
	@$(SUMMARY) $(BUILD)/mutants.txt

# -----------------------------------------------------------------------------
# Meter against the model
# -----------------------------------------------------------------------------
# A failed build, a crash, a time-out or a missing summary line is a failure.
run:
	@mkdir -p $(BUILD)
	@rm -f $(BUILD)/plain.txt
	@if ! $(SELF) $(PLAIN) > $(BUILD)/plain_build.log 2>&1; then \
	  tail -n 30 $(BUILD)/plain_build.log; echo "FAIL tb_meter did not build" | tee $(BUILD)/plain.txt; \
	else \
	  cd $(BUILD) && timeout 600 $(PLAIN) +seed=$(SEED) > plain.log 2>&1; status=$$?; \
	  grep -E '^(tb_meter|  )' plain.log | head -n 60; \
	  grep -E '^(PASS|FAIL) ' plain.log | tee plain.txt; \
	  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' plain.log; then \
	    echo "FAIL tb_meter ended without its summary (exit status $$status)" | tee -a plain.txt; \
	  elif [ $$status -ne 0 ] && ! grep -q '^FAIL ' plain.txt; then \
	    echo "FAIL tb_meter exit status $$status" | tee -a plain.txt; \
	  fi; \
	fi

$(PLAIN): $(PKG) $(METER) $(HERE)/tb_meter.sv
	verilator $(VFLAGS) -Mdir $(BUILD)/plain -o Vtb_meter $(PKG) $(METER) $(HERE)/tb_meter.sv

# -----------------------------------------------------------------------------
# Planted faults
# -----------------------------------------------------------------------------
# end_reason   END_GOOD read as END_NO_CELL, so good frames pass unmetered
# colour_mode  the colour mode taken from the CF bit
# coupling     the CF bit taken from the colour mode
# short_frame  B taken as L, through a wrapper that shortens the length
# All three are built into one binary and each is run alone with +unit.
run-mutants:
	@mkdir -p $(BUILD)/mutants
	@rm -f $(BUILD)/mutants.txt; planted=1; \
	for f in $(PLANTED); do \
	  if ! $(SELF) $(BUILD)/mutants/meter_$$f.sv > $(BUILD)/mutants/$$f.plant 2>&1; then \
	    echo "FAIL mutant $$f not planted: $$(tail -n 1 $(BUILD)/mutants/$$f.plant | sed 's/^make.*\*\*\* //')" \
	      | tee -a $(BUILD)/mutants.txt; planted=0; fi; \
	done; \
	if [ $$planted -eq 0 ]; then exit 0; fi; \
	if ! $(SELF) $(MUTANT) > $(BUILD)/mutants/build.log 2>&1; then \
	  tail -n 30 $(BUILD)/mutants/build.log; echo "FAIL mutants did not build" | tee -a $(BUILD)/mutants.txt; exit 0; fi; \
	for f in $(MUTANTS); do \
	  log=$(BUILD)/mutants/$$f.log; \
	  timeout 600 $(MUTANT) +seed=$(SEED) +unit=$$f +quick > $$log 2>&1; status=$$?; \
	  caught=$$(grep '^FAIL ' $$log | cut -d' ' -f2 | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ -n "$$caught" ] && grep -q "^tb_meter: unit $$f" $$log; then \
	    echo "PASS mutant $$f caught by $$caught" | tee -a $(BUILD)/mutants.txt; \
	  else \
	    echo "FAIL mutant $$f not caught (exit status $$status)" | tee -a $(BUILD)/mutants.txt; fi; \
	done

$(BUILD)/mutants/meter_%.sv: $(METER) $(HERE)/plant_fault.py
	@mkdir -p $(BUILD)/mutants
	python3 $(HERE)/plant_fault.py $* $(METER) $@

$(MUTANT): $(PKG) $(METER) $(COPIES) $(HERE)/meter_short_frame.sv $(HERE)/tb_meter.sv
	verilator $(VFLAGS) +define+MUTANTS -Mdir $(BUILD)/mutants/obj -o Vtb_meter \
	  $(PKG) $(METER) $(COPIES) $(HERE)/meter_short_frame.sv $(HERE)/tb_meter.sv

clean:
	rm -rf $(BUILD)
