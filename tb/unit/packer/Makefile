# =============================================================================
# Makefile : packer splice unit test and planted faults
# =============================================================================

ROOT      := $(abspath ../../..)
BUILD     := $(ROOT)/build/packer_tb
PKG       := $(ROOT)/rtl/common/switch_pkg.sv
DUT       := $(ROOT)/rtl/reader/packer.sv
SIM       := $(BUILD)/obj/Vpacker
SEED      ?= 1
MUTANTS   := LANE_SWAP NO_BAD LAST_LANE BUBBLE LOST_CREDIT

HDR_DEPTH := $(shell sed -n 's/.*PK_HDR_DEPTH *= *\([0-9][0-9]*\);.*/\1/p' $(PKG))
PAY_DEPTH := $(shell sed -n 's/.*PK_PAY_DEPTH *= *\([0-9][0-9]*\);.*/\1/p' $(PKG))
VFLAGS    := --cc --exe --build -j 2 -O2 -Wno-fatal -Wno-lint -Wno-style --top-module packer \
             -CFLAGS "-O2 -DPK_HDR_DEPTH=$(HDR_DEPTH) -DPK_PAY_DEPTH=$(PAY_DEPTH)" -o Vpacker

.PHONY: test mutants clean

# -----------------------------------------------------------------------------
# Test
# -----------------------------------------------------------------------------
# A build failure, crash or timeout counts as one more failure.
test:
	@mkdir -p $(BUILD)
	@$(MAKE) --no-print-directory $(SIM) > $(BUILD)/build.log 2>&1 || \
	  { tail -n 30 $(BUILD)/build.log; echo "FAIL packer testbench did not build"; \
	    echo "0 passed, 1 failed"; exit 1; }
	@timeout 1200 $(SIM) +seed=$(SEED) > $(BUILD)/test.log 2>&1; status=$$?; \
	  grep -v -E '^[0-9]+ passed, [0-9]+ failed$$' $(BUILD)/test.log; \
	  awk -v status=$$status \
	    '/^[0-9]+ passed, [0-9]+ failed$$/ { p = $$1; f = $$3; n++ } \
	     END { if (n != 1 || (status != 0 && f == 0)) f++; \
	           print p + 0 " passed, " f " failed"; exit (f != 0) }' $(BUILD)/test.log

$(SIM): tb_packer.cpp $(PKG) $(DUT)
	@test -n "$(HDR_DEPTH)" -a -n "$(PAY_DEPTH)" || { echo "queue depths not found in $(PKG)"; exit 1; }
	verilator $(VFLAGS) -Mdir $(BUILD)/obj $(PKG) $(DUT) $(CURDIR)/tb_packer.cpp

# -----------------------------------------------------------------------------
# Planted faults, each of which the test must catch
# -----------------------------------------------------------------------------
mutants: $(addprefix mutant-,$(MUTANTS))

mutant-%: tb_packer.cpp packer_mutant.sv $(PKG) $(DUT)
	@mkdir -p $(BUILD)/mutant_$*
	@sed 's/^module packer\b/module packer_original/' $(DUT) > $(BUILD)/mutant_$*/packer_original.sv
	@grep -q '^module packer_original' $(BUILD)/mutant_$*/packer_original.sv || \
	  { echo "mutant $*: module line of the packer not found"; exit 1; }
	@verilator $(VFLAGS) +define+MUTANT_$* -Mdir $(BUILD)/mutant_$*/obj $(PKG) \
	  $(BUILD)/mutant_$*/packer_original.sv $(CURDIR)/packer_mutant.sv $(CURDIR)/tb_packer.cpp \
	  > $(BUILD)/mutant_$*/build.log 2>&1 || { echo "mutant $*: did not build"; exit 1; }
	@timeout 1200 $(BUILD)/mutant_$*/obj/Vpacker +seed=$(SEED) > $(BUILD)/mutant_$*/test.log 2>&1; \
	  status=$$?; first=$$(grep -m 1 '^FAIL' $(BUILD)/mutant_$*/test.log); \
	  summary=$$(tail -n 1 $(BUILD)/mutant_$*/test.log); \
	  if [ $$status -ne 0 ] && [ -n "$$first" ]; then echo "mutant $* caught: $$summary; $$first"; \
	  else echo "mutant $* NOT caught (exit $$status): $$summary"; exit 1; fi

clean:
	rm -rf $(BUILD)
