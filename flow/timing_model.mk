# ============================================================================
# timing_model.mk : Liberty views of ccp_slice for the chip top
# ============================================================================

BUILD      ?= build/ccp_slice
FLOW_HOME  ?= /opt/orfs/flow
SDC        ?= flow/constraints/ccp_slice_func.sdc
STAGE_LOGS ?= $(BUILD)/logs
THREADS    ?= 4

export FLOW_HOME SDC THREADS

.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The views are written from the routed database and the parasitics that the
# sign-off run extracted from it. Neither is a prerequisite, so the views
# never start a physical stage. The stamp lists the scripts' hashes and the
# size and date of the database and of each SPEF, and is rewritten only
# when that list changes. A missing input stops it.
MODEL_DB         ?= $(BUILD)/final.odb
MODEL_PARASITICS ?= $(BUILD)/signoff/parasitics
MODEL_DIR        ?= $(BUILD)/handoff
MODEL_CHECKS     ?= $(BUILD)/timing_model_check
MODEL_SCRIPTS    := scripts/timing_model.tcl scripts/timing_model_views.tcl
MODEL_STAMP      := $(BUILD)/timing_model.inputs

.PHONY: FORCE
FORCE:

$(MODEL_STAMP): FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(MODEL_SCRIPTS) $(SDC) && \
	   stat -L -c '%n %s %Y' $(MODEL_DB) $(MODEL_PARASITICS)/SS.spef $(MODEL_PARASITICS)/TT.spef $(MODEL_PARASITICS)/FF.spef; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# One session for each corner, with that corner's views alone. The late
# view serves setup and the early view hold. SS gets both, FF the early one
# and TT the late one. Usage: $(call write_model,CORNER,LATE,EARLY)
MODEL_SPEF_ss := $(MODEL_PARASITICS)/SS.spef
MODEL_SPEF_tt := $(MODEL_PARASITICS)/TT.spef
MODEL_SPEF_ff := $(MODEL_PARASITICS)/FF.spef

write_model = mkdir -p $(STAGE_LOGS) $(MODEL_DIR); \
  if ! MODEL_DB=$(MODEL_DB) MODEL_CORNER=$(1) MODEL_SPEF=$(MODEL_SPEF_$(1)) \
       $(if $(2),MODEL_LATE_LIB=$(2)) $(if $(3),MODEL_EARLY_LIB=$(3)) \
       openroad -no_init -exit scripts/timing_model.tcl > $(STAGE_LOGS)/timing_model_$(1).log 2>&1; then \
    tail -n 20 $(STAGE_LOGS)/timing_model_$(1).log; exit 1; \
  fi; \
  grep '^model: ' $(STAGE_LOGS)/timing_model_$(1).log

MODEL_VIEWS := $(MODEL_DIR)/ccp_slice_ss.lib $(MODEL_DIR)/ccp_slice_ss_early.lib \
               $(MODEL_DIR)/ccp_slice_tt.lib $(MODEL_DIR)/ccp_slice_ff.lib

$(MODEL_DIR)/ccp_slice_ss.lib $(MODEL_DIR)/ccp_slice_ss_early.lib &: $(MODEL_STAMP)
	@$(call write_model,ss,$(MODEL_DIR)/ccp_slice_ss.lib,$(MODEL_DIR)/ccp_slice_ss_early.lib)

$(MODEL_DIR)/ccp_slice_tt.lib: $(MODEL_STAMP)
	@$(call write_model,tt,$@,)

$(MODEL_DIR)/ccp_slice_ff.lib: $(MODEL_STAMP)
	@$(call write_model,ff,,$@)

.PHONY: timing-model
timing-model: $(MODEL_VIEWS)

# ----------------------------------------------------------------------------
# Check against flat timing
# ----------------------------------------------------------------------------
# Each corner's views are compared with flat timing of the routed slice at
# that corner. Usage: $(call check_model,CORNER,LATE,EARLY,NAME,PATCH)
check_model = CHECK_DB=$(MODEL_DB) CHECK_CORNER=$(1) CHECK_SPEF=$(MODEL_SPEF_$(1)) \
  $(if $(2),CHECK_LATE_LIB=$(2)) $(if $(3),CHECK_EARLY_LIB=$(3)) $(if $(5),CHECK_PATCH=$(5)) \
  CHECK_WORK=$(MODEL_CHECKS)/$(4) \
  openroad -no_init -exit scripts/check_timing_model.tcl > $(STAGE_LOGS)/$(4).log 2>&1

# Usage in a recipe: $(call check_corner,CORNER,LATE,EARLY)
check_corner = $(call check_model,$(1),$(2),$(3),timing_model_check_$(1)) || failed=1; \
  grep '^model check: ' $(STAGE_LOGS)/timing_model_check_$(1).log || tail -n 5 $(STAGE_LOGS)/timing_model_check_$(1).log

.PHONY: timing-model-check
timing-model-check: $(MODEL_VIEWS)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	$(call check_corner,ss,$(MODEL_DIR)/ccp_slice_ss.lib,$(MODEL_DIR)/ccp_slice_ss_early.lib); \
	$(call check_corner,tt,$(MODEL_DIR)/ccp_slice_tt.lib,); \
	$(call check_corner,ff,,$(MODEL_DIR)/ccp_slice_ff.lib); \
	exit $$failed

# Each bad input in tests/cases/ is a patch of the view that the check
# reads at SS, and counts as rejected only when the check prints its FAIL
# line.
MODEL_CASES := $(sort $(wildcard tests/cases/timing_model_*.tcl))

.PHONY: timing-model-cases
timing-model-cases: $(MODEL_VIEWS)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for patch in $(MODEL_CASES); do \
	  name=$$(basename $$patch .tcl); \
	  if $(call check_model,ss,$(MODEL_DIR)/ccp_slice_ss.lib,,$$name,$$patch); then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^model check: FAIL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep '^model check: ' $(STAGE_LOGS)/$$name.log | tail -n 3; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed
