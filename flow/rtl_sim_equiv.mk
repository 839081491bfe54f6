# ============================================================================
# rtl_sim_equiv.mk : RTL against the synthesized netlist, random simulation
# ============================================================================

BUILD      ?= build/ccp_slice
FLOW_HOME  ?= /opt/orfs/flow
NETLIST    ?= $(BUILD)/synth.v
STAGE_LOGS ?= $(BUILD)/logs
BANKS      ?=

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
# The sign-off command's RTL check pairs registers by name and cannot match
# those that synthesis merged or packed, so this comparison stands in for
# it. The netlist is not a prerequisite, so the check never starts
# synthesis. Twelve seeds of 64 runs take about 7 minutes on two cores,
# and building the miter about 2.5 more.
EQUIV_DIR    := $(BUILD)/rtl_sim_equiv
EQUIV_SEEDS  := 1 2 3 4 5 6 7 8 9 10 11 12
EQUIV_CYCLES := 100000
EQUIV_CASES  := $(sort $(wildcard tests/cases/rtl_sim_equiv_*.py))

export EQUIV_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
export EQUIV_RTL  := rtl/ccp_pkg.sv $(filter-out rtl/ccp_pkg.sv,$(sort $(wildcard rtl/*.sv)))
export EQUIV_BANKS = $(BANKS)

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------
.PHONY: rtl-sim-equiv rtl-sim-equiv-cases
rtl-sim-equiv:
	@mkdir -p $(STAGE_LOGS)
	set -o pipefail; EQUIV_SEEDS='$(EQUIV_SEEDS)' EQUIV_CYCLES=$(EQUIV_CYCLES) \
	  scripts/rtl_sim_equiv.sh $(NETLIST) $(EQUIV_DIR) | tee $(STAGE_LOGS)/rtl_sim_equiv.log

# Each bad input is a patch of the netlist, applied in memory before the
# miter is built. It counts as rejected only when the runs report a
# difference, never on a tool error. Two seeds suffice, and a run stops at
# its first difference.
rtl-sim-equiv-cases:
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for patch in $(EQUIV_CASES); do \
	  name=$$(basename $$patch .py); \
	  if EQUIV_SEEDS='1 2' EQUIV_CYCLES=$(EQUIV_CYCLES) EQUIV_STOP=1 \
	       scripts/rtl_sim_equiv.sh $(NETLIST) $(EQUIV_DIR)/$$name $$patch > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^rtl_sim_equiv: FAIL .* runs differ from the RTL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep -m 1 'difference at cycle' $(STAGE_LOGS)/$$name.log; \
	    grep '^rtl_sim_equiv: FAIL' $(STAGE_LOGS)/$$name.log; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	done; \
	[ -n "$(EQUIV_CASES)" ] || { echo "rtl-sim-equiv-cases: no bad inputs in tests/cases"; failed=1; }; \
	exit $$failed
