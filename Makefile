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
# The GDS merge and the hand-off checks run Python scripts that import
# the klayout module; the machine's python3 has it.
PYTHON_EXE ?= python3

# BANKS stays empty for the RTL's default. A sizing run (make BANKS=8 synth)
# builds in a folder of its own.
BANKS ?=
BUILD := build/ccp_slice$(if $(BANKS),/banks$(BANKS))

NETLIST := $(BUILD)/synth.v
SDC     := flow/constraints/ccp_slice_func.sdc
SIGNOFF := signoff/ccp_slice.toml

export FLOW_HOME THREADS BANKS BUILD NETLIST SDC PYTHON_EXE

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
	signoff run $(SIGNOFF) --only lock,design,bench,mutants,coverage -j $(THREADS) --out $(BUILD)/signoff-bench

EARLY_DB ?= $(PLACED_DB)

early: $(EARLY_DB)
	signoff run $(SIGNOFF) --early $(EARLY_DB) -j $(THREADS) --out $(BUILD)/signoff-early

# ----------------------------------------------------------------------------
# Full sign-off
# ----------------------------------------------------------------------------
# Every stage is rebuilt to GDS as its inputs require, then the sign-off
# command runs every check in both modes, and the project's own reports and
# simulations run on the routed database, each with its bad inputs. Each
# runs even when one before it failed, and the target fails if any did.
OWN_CHECKS := rule-report rule-report-cases design-figures design-figures-cases \
              scan-shift scan-shift-cases four-state four-state-cases \
              rtl-sim-equiv rtl-sim-equiv-cases

# SIGNOFF_FLAGS=--record renews runs/signoff.csv after a change that moves
# the main figures.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: $(FINAL_GDS) $(NETLIST)
	@failed=""; \
	signoff run $(SIGNOFF) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || failed="$$failed signoff"; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every check passed"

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
# Rule report and design figures
# ----------------------------------------------------------------------------
# Both read a routed database. The figures are read one corner to a
# session, with the parasitics that the sign-off run extracted from it, so
# they follow that run. Each bad input in tests/cases/ is a patch applied in memory, and
# counts as rejected only when the run prints its FAIL line.
REPORT_DB     ?= $(BUILD)/final.odb
REPORT_SPEF   ?= $(BUILD)/signoff/parasitics
RULE_CASES    := $(sort $(wildcard tests/cases/rules_*.tcl))
FIGURE_CASES  := $(sort $(wildcard tests/cases/figures_*.tcl))

.PHONY: rule-report rule-report-cases design-figures design-figures-cases
rule-report: $(REPORT_DB)
	@mkdir -p $(STAGE_LOGS)
	RULES_DB=$(REPORT_DB) openroad -no_init -exit scripts/rule_report.tcl | tee $(STAGE_LOGS)/rule_report.log

rule-report-cases: $(REPORT_DB)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for patch in $(RULE_CASES); do \
	  name=$$(basename $$patch .tcl); \
	  if RULES_DB=$(REPORT_DB) RULES_PATCH=$$patch RULES_REPORT=$(BUILD)/reports/$$name.txt \
	       openroad -no_init -exit scripts/rule_report.tcl > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^rules: FAIL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep '^rules: ' $(STAGE_LOGS)/$$name.log | tail -n 2; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

design-figures: $(REPORT_DB)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for corner in ss ff; do \
	  FIGURES_DB=$(REPORT_DB) FIGURES_CORNER=$$corner FIGURES_SPEF=$(REPORT_SPEF)/$${corner^^}.spef \
	    openroad -no_init -exit scripts/design_figures.tcl \
	    | tee $(STAGE_LOGS)/design_figures_$$corner.log || failed=1; \
	done; \
	exit $$failed

# The placed database, whose clocks are still ideal, is the last bad input.
design-figures-cases: $(REPORT_DB) $(PLACED_DB)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for spec in $(foreach patch,$(FIGURE_CASES),$(REPORT_DB):$(patch)) $(PLACED_DB):; do \
	  database=$${spec%%:*}; \
	  patch=$${spec#*:}; \
	  name=$$(basename $${patch:-figures_ideal_clocks} .tcl); \
	  if env FIGURES_DB=$$database FIGURES_CORNER=ff $${patch:+FIGURES_PATCH=$$patch FIGURES_SPEF=$(REPORT_SPEF)/FF.spef} \
	       FIGURES_REPORT=$(BUILD)/reports/$$name.txt \
	       openroad -no_init -exit scripts/design_figures.tcl > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^figures: .*FAIL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep '^figures: .*FAIL' $(STAGE_LOGS)/$$name.log | head -n 3; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Scan shift and four-state simulations
# ----------------------------------------------------------------------------
# Both simulate a netlist written from a layout database. A bad input in
# tests/cases/ counts as rejected only when the run prints a verdict line,
# never on a tool error.
SIM_DB           ?= $(BUILD)/final.odb
SCAN_SHIFT_CASES := $(sort $(wildcard tests/cases/scan_shift_*.tcl))
FOUR_STATE_CASES := $(sort $(wildcard tests/cases/four_state_*.tcl))

# Usage in a recipe: $(call reject_cases,SCRIPT,PATCHES)
reject_cases = mkdir -p $(STAGE_LOGS); \
  failed=0; \
  for patch in $(2); do \
    name=$$(basename $$patch .tcl); \
    if python3 scripts/$(1).py --patch $$patch $(SIM_DB) > $(STAGE_LOGS)/$$name.log 2>&1; then \
      echo "$$name: accepted, but must be rejected"; failed=1; \
    elif grep -Eq '^$(1): (chain .*FAIL|FAIL (eth|ib|s_axil|init))' $(STAGE_LOGS)/$$name.log; then \
      echo "$$name: rejected"; grep -E '^$(1): (chain .*FAIL|FAIL (eth|ib|s_axil|init))' $(STAGE_LOGS)/$$name.log; \
    else \
      echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
    fi; \
  done; \
  exit $$failed

.PHONY: scan-shift scan-shift-cases four-state four-state-cases
scan-shift: $(SIM_DB) $(SCAN_CHAINS)
	@mkdir -p $(STAGE_LOGS)
	python3 scripts/scan_shift.py $(SIM_DB) | tee $(STAGE_LOGS)/scan_shift.log

scan-shift-cases: $(SIM_DB) $(SCAN_CHAINS)
	@$(call reject_cases,scan_shift,$(SCAN_SHIFT_CASES))

four-state: $(SIM_DB)
	@mkdir -p $(STAGE_LOGS)
	python3 scripts/four_state.py $(SIM_DB) | tee $(STAGE_LOGS)/four_state.log

four-state-cases: $(SIM_DB)
	@$(call reject_cases,four_state,$(FOUR_STATE_CASES))

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_DB  ?= $(FINAL_DB)
PICTURE_PNG ?= runs/routed.png

.PHONY: picture
picture: $(PICTURE_DB)
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=$(PICTURE_PNG) PICTURE_RESOLUTION=0.25 PICTURE_ROUTING=1 \
	  xvfb-run -a openroad -no_init -exit scripts/layout_picture.tcl

include flow/handoff.mk
include flow/rtl_sim_equiv.mk
