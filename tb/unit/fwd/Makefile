# =============================================================================
# Makefile : forwarding unit tests and out-of-context timing
# =============================================================================

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/fwd
PKG     := $(ROOT)/rtl/common/switch_pkg.sv $(ROOT)/rtl/common/secded_pkg.sv
COMMON  := $(PKG) $(ROOT)/rtl/common/secded_enc.sv $(ROOT)/rtl/common/secded_dec.sv
FWD     := $(ROOT)/rtl/fwd/classifier.sv $(ROOT)/rtl/fwd/admission.sv \
           $(ROOT)/rtl/fwd/edit_engine.sv $(ROOT)/rtl/fwd/egress_queues.sv
TESTS   := tb_classifier tb_admission tb_edit_engine tb_egress_queues
UNITS   := classifier admission edit_engine egress_queues
VFLAGS  := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -O1 -j 1

.PHONY: test lint ooc
.SECONDARY:
.SECONDEXPANSION:

# -----------------------------------------------------------------------------
# Unit tests
# -----------------------------------------------------------------------------
test: lint
	@rm -f $(BUILD)/results.txt; mkdir -p $(BUILD)
	@for t in $(TESTS); do $(MAKE) --no-print-directory run-$$t || echo "FAIL $$t did not build or run" >> $(BUILD)/results.txt; done
	@python3 summary.py $(BUILD)/results.txt

run-%:
	@mkdir -p $(BUILD)/$*
	verilator $(VFLAGS) --top-module $* -Mdir $(BUILD)/$* -o $* $(COMMON) $(FWD) $*.sv > $(BUILD)/$*/build.log 2>&1
	$(if $(filter tb_edit_engine,$*),python3 edit_golden.py $(BUILD)/$*/edit_vectors.txt > $(BUILD)/$*/golden.log 2>&1; \
	  grep -E '^(PASS|FAIL) ' $(BUILD)/$*/golden.log >> $(BUILD)/results.txt || \
	  echo "FAIL $* golden vectors not written" >> $(BUILD)/results.txt)
	cd $(BUILD)/$* && timeout 600 ./$* +vectors=edit_vectors.txt > run.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL) ' run.log >> $(BUILD)/results.txt; \
	  if [ $$status -ne 0 ]; then echo "FAIL $* exit status $$status" >> $(BUILD)/results.txt; fi

lint:
	@for u in $(UNITS); do \
	  verilator --lint-only -Wall -DSYNTHESIS lint.vlt $(COMMON) $(ROOT)/rtl/fwd/$$u.sv --top-module $$u || exit 1; \
	done

# -----------------------------------------------------------------------------
# Out-of-context synthesis and place and route, one unit each
# -----------------------------------------------------------------------------
SEEDS   := 1 2
OOC_MHZ := 150

ooc: $(foreach s,$(SEEDS),$(addprefix $(BUILD)/ooc/,$(addsuffix .s$(s).pnr.log,$(UNITS))))

$(BUILD)/ooc/%.json: $(COMMON) $(ROOT)/rtl/fwd/%.sv
	@mkdir -p $(BUILD)/ooc
	yosys -q -l $(BUILD)/ooc/$*.synth.log -p "read_slang -D SYNTHESIS --top $* $(COMMON) $(ROOT)/rtl/fwd/$*.sv; \
	  synth_ecp5 -top $* -nowidelut -json $@; tee -o $(BUILD)/ooc/$*.stat.txt stat"

# nextpnr exits with an error when a seed misses OOC_MHZ, and the log of a
# failed run is renamed so that the next make runs it again.
$(BUILD)/ooc/%.pnr.log: $(BUILD)/ooc/$$(basename $$*).json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq $(OOC_MHZ) \
	  --seed $(subst .s,,$(suffix $*)) --json $< --report $(BUILD)/ooc/$*.report.json -l $@ > /dev/null 2>&1 \
	  || { mv -f $@ $@.failed; exit 1; }
