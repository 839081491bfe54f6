# ============================================================================
# Makefile : synthesis, flow, sign-off and CI targets of ccp_slice
# ============================================================================

SHELL       := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
THREADS   ?= 6

# BANKS stays empty for the RTL's default. A sizing run (make BANKS=8 synth)
# builds in a folder of its own.
BANKS ?=
BUILD := build/ccp_slice$(if $(BANKS),/banks$(BANKS))

NETLIST := $(BUILD)/synth.v
SDC     := flow/constraints/ccp_slice_func.sdc
SIGNOFF := signoff/ccp_slice.toml

export FLOW_HOME THREADS BANKS BUILD NETLIST SDC

# ----------------------------------------------------------------------------
# Input fingerprints
# ----------------------------------------------------------------------------
# A stage reruns when the content of its inputs changes, not their dates. Its
# stamp lists the hash of every input file and the settings text, and is
# rewritten only when that list differs, so make sees a newer stamp only
# after a real change. Usage in a recipe: $(call fingerprint,STAMP,FILES,TEXT)
fingerprint = mkdir -p $(dir $(1)); \
  { sha256sum $(2); echo '$(3)'; } > $(1).new; \
  if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The platform sets its own DONT_USE_CELLS, so the list is given on the
# command line. DFFHQx4 has no scan twin.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

RTL          := rtl/ccp_pkg.sv $(filter-out rtl/ccp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl $(SDC)
ORFS_WORK    := $(abspath $(BUILD))/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/ccp_slice/base
ORFS_REPORTS := $(ORFS_WORK)/reports/asap7/ccp_slice/base

$(BUILD)/synth.inputs: FORCE
	@$(call fingerprint,$@,$(SYNTH_INPUTS),BANKS=$(BANKS) DONT_USE_CELLS=$(DONT_USE_CELLS))

# An unchanged netlist keeps its date, so the stages after it stay built. The
# stamp then takes the netlist's date to keep synthesis from running again.
$(NETLIST): $(BUILD)/synth.inputs
	rm -rf $(ORFS_WORK)
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
	  DONT_USE_CELLS='$(DONT_USE_CELLS)' NUM_CORES=$(THREADS) synth
	cp $(ORFS_REPORTS)/synth_stat.txt $(ORFS_REPORTS)/synth_stat_by_module.txt $(BUILD)/
	cmp -s $(ORFS_RESULTS)/1_2_yosys.v $@ || cp $(ORFS_RESULTS)/1_2_yosys.v $@
	touch -r $@ $(BUILD)/synth.inputs

.PHONY: synth
synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Physical stages
# ----------------------------------------------------------------------------
include flow/physical.mk

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
.PHONY: bench early
bench:
	signoff run $(SIGNOFF) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff-bench

EARLY_DB ?= $(PLACED_DB)

early: $(EARLY_DB)
	signoff run $(SIGNOFF) --early $(EARLY_DB) -j $(THREADS) --out $(BUILD)/signoff-early

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# CI judges the constraints, the floorplan and the chains on the database
# after global placement and scan stitching, ahead of timing repair, to stay
# within its time. The floorplan check must also reject each bad input of
# tests/cases/.
CI_DB := $(BUILD)/3_2_scan_stitch.odb

.PHONY: ci ci-flow
ci-flow:
	$(MAKE) early EARLY_DB=$(CI_DB)
	$(MAKE) check-floorplan CHECK_DB=$(CI_DB)
	$(MAKE) check-floorplan-cases CHECK_DB=$(CI_DB)

ci: bench ci-flow

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_DB ?= $(PLACED_DB)

.PHONY: picture
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=runs/placed.png PICTURE_RESOLUTION=0.25 \
	  xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl
