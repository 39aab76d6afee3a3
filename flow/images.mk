# =============================================================================
# images.mk : release 1.0 fallback rebuild and dual-boot flash images
# =============================================================================

BUILD ?= build

.PHONY: fallback fallback-selftest flash-shipping flash-upgrade flash-verify flash-diff flash-selftest flash-layout

# -----------------------------------------------------------------------------
# Release 1.0 rebuild, outside CI
# -----------------------------------------------------------------------------
# The release commit is unpacked and built by its own Makefile, so the main
# checkout is never touched. Explicit BUILD, SEED and PNR_DIR values keep
# overrides given to this make from reaching the release flow.
FALLBACK_COMMIT := 7726fc4
FALLBACK_LOCK   ?= flow/fallback.lock
FALLBACK_TREE   ?= $(BUILD)/fallback/tree
FALLBACK_PNR    := $(FALLBACK_TREE)/build/pnr/seed1

fallback:
	git cat-file -e $(FALLBACK_COMMIT)^{commit}
	rm -rf $(FALLBACK_TREE)
	mkdir -p $(FALLBACK_TREE)
	git archive $(FALLBACK_COMMIT) | tar -x -C $(FALLBACK_TREE)
	$(MAKE) -C $(FALLBACK_TREE) pnr BUILD=build SEED=1 PNR_DIR=build/pnr/seed1
	$(MAKE) -C $(FALLBACK_TREE) pack BUILD=build SEED=1 PNR_DIR=build/pnr/seed1
	python3 flow/fallback.py check --lock $(FALLBACK_LOCK) \
	  --bit $(FALLBACK_PNR)/switch_top.bit --config $(FALLBACK_PNR)/switch_top.config

fallback-selftest:
	python3 flow/fallback.py self-test --work $(BUILD)/fallback_selftest

# -----------------------------------------------------------------------------
# Flash layout and pack options
# -----------------------------------------------------------------------------
# 128 Mbit SPI NOR with 64 KB sectors (assumed part), primary slot from 0,
# golden slot from 8 MB, jump command in the last 256 bytes. ecpmulti sets
# BOOTADDR and the multi-boot flag itself, drops any SPI mode command and
# writes uncompressed, so the inputs carry only the configuration clock.
FLASH_MBIT  := 128
GOLDEN_ADDR := 0x800000
FLASH_FREQ  := 19.4
FLASH_PACK  := ecppack --freq $(FLASH_FREQ)
FLASH_ARGS   = --flash-mbit $(FLASH_MBIT) --golden-addr $(GOLDEN_ADDR) --freq $(FLASH_FREQ)

FLASH_DIR      ?= $(BUILD)/flash
GOLDEN_CONFIG  ?= $(FALLBACK_PNR)/switch_top.config
UPGRADE_CONFIG ?= $(BUILD)/pnr/seed1/switch_top.config
SHIPPING_IMAGE ?= $(FLASH_DIR)/shipping.bin
UPGRADE_IMAGE  ?= $(FLASH_DIR)/upgrade.bin

GOLDEN_SHA = $(shell awk '$$1 == "config_sha256" {print $$2}' $(FALLBACK_LOCK))

flash-layout:
	@echo $(FLASH_MBIT) $(GOLDEN_ADDR) $(FLASH_FREQ)

# -----------------------------------------------------------------------------
# Flash images
# -----------------------------------------------------------------------------
# Shipping: release 1.0 in both slots
flash-shipping:
	mkdir -p $(FLASH_DIR)
	echo "$(GOLDEN_SHA)  $(GOLDEN_CONFIG)" | sha256sum --check --strict
	$(FLASH_PACK) $(GOLDEN_CONFIG) $(FLASH_DIR)/release1.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(FLASH_DIR)/release1.bit \
	  --input $(FLASH_DIR)/release1.bit --address $(GOLDEN_ADDR) --output $(SHIPPING_IMAGE) > $(FLASH_DIR)/shipping.log
	python3 flow/flash_image.py jump $(SHIPPING_IMAGE) $(FLASH_ARGS)

# Upgrade: the release under test primary, release 1.0 golden
flash-upgrade:
	mkdir -p $(FLASH_DIR)
	echo "$(GOLDEN_SHA)  $(GOLDEN_CONFIG)" | sha256sum --check --strict
	$(FLASH_PACK) $(UPGRADE_CONFIG) $(FLASH_DIR)/upgrade_primary.bit
	$(FLASH_PACK) $(GOLDEN_CONFIG) $(FLASH_DIR)/release1.bit
	ecpmulti --flashsize $(FLASH_MBIT) --input $(FLASH_DIR)/upgrade_primary.bit \
	  --input $(FLASH_DIR)/release1.bit --address $(GOLDEN_ADDR) --output $(UPGRADE_IMAGE) > $(FLASH_DIR)/upgrade.log
	python3 flow/flash_image.py jump $(UPGRADE_IMAGE) $(FLASH_ARGS)

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------
flash-verify:
	python3 flow/flash_image.py verify $(SHIPPING_IMAGE) $(FLASH_ARGS) --primary $(GOLDEN_CONFIG) \
	  --golden $(GOLDEN_CONFIG) --lock $(FALLBACK_LOCK) --work $(FLASH_DIR)/packs
	python3 flow/flash_image.py verify $(UPGRADE_IMAGE) $(FLASH_ARGS) --primary $(UPGRADE_CONFIG) \
	  --golden $(GOLDEN_CONFIG) --lock $(FALLBACK_LOCK) --work $(FLASH_DIR)/packs

flash-diff:
	python3 flow/flash_image.py diff $(SHIPPING_IMAGE) $(UPGRADE_IMAGE) $(FLASH_ARGS)

flash-selftest:
	python3 flow/flash_image.py self-test --work $(BUILD)/flash_selftest
