# Glandon-PPE build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 8

# RTL file lists
PKG_FILES := rtl/ppe_pkg.sv
TILE_RTL := $(PKG_FILES) $(filter-out rtl/ppe_pkg.sv rtl/ppe_top.sv rtl/ppe_lookup.sv rtl/ppe_lookup_ram.sv rtl/ppe_ingress.sv rtl/ppe_egress.sv rtl/ppe_reset_sync.sv rtl/ppe_reset_pipe.sv,$(sort $(wildcard rtl/*.sv)))
TOP_RTL := $(PKG_FILES) $(filter-out rtl/ppe_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Content stamps
# A stage depends on $(BUILD)/stamps/NAME.md5, which is rewritten only when
# the content of $(STAMP_NAME) changes, so that a touched file with the same
# content redoes nothing.
$(BUILD)/stamps/%.md5: FORCE
	@mkdir -p $(@D)
	@md5sum $(STAMP_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

-include tools/tools.mk
-include flow/ppe_tile.mk
-include flow/ppe_top.mk
-include flow/checks.mk

# What CI runs on every landing
SIGNOFF_OUT := $(BUILD)/signoff
.PHONY: ci ci-function ci-tile ci-top
ci: ci-function ci-tile ci-top
	@echo "ci: all passed"

ci-function: xprop latency
	signoff run signoff/ppe_top.toml --only lock,design,bench,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/ci_top_function
	signoff run signoff/ppe_tile.toml --only lock,design --out $(SIGNOFF_OUT)/ci_tile_design

ci-tile: tile-ci tile-equiv tile-early

ci-top: top-synth top-platform
	signoff run signoff/ppe_top.toml --early $(TOP)/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early

.PHONY: xprop latency scan-tile
xprop:
	tests/xprop/run.sh

latency:
	tests/latency/run.sh

scan-tile: $(TILE)/ppe_tile.v
	tests/scan/run.sh --top ppe_tile --netlist $(TILE)/ppe_tile.v --chains $(TILE)/scan_chains.txt

.PHONY: help
help:
	@echo "make ci        what CI runs: lock, design, bench, mutants, tile flow to global placement, equivalence, early sign-off"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command and the project's scripts"
