# ============================================================================
# handoff.mk : hand-off views of ccp_slice for chip integration
# ============================================================================

-include flow/timing_model.mk

HANDOFF       := $(BUILD)/handoff
HANDOFF_STAMP := $(BUILD)/handoff.inputs
HANDOFF_CASES := $(BUILD)/handoff-cases
HANDOFF_SPEF  ?= $(BUILD)/signoff/parasitics

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The views are read from the routed database, its GDS and DEF, and the
# parasitics of the sign-off run. None of these is a prerequisite, so that
# the hand-off never starts the flow: each must exist, the parasitics must
# be newer than the database, and the stamp changes when any content does.
HANDOFF_INPUTS := $(FINAL_DB) $(FINAL_GDS) $(BUILD)/final.def $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef

$(HANDOFF_STAMP): FORCE
	@mkdir -p $(HANDOFF); \
	for file in $(HANDOFF_INPUTS); do \
	  test -e $$file || { echo "handoff: $$file is missing, make signoff builds it"; exit 1; }; \
	done; \
	for spef in $(HANDOFF_SPEF)/SS.spef $(HANDOFF_SPEF)/FF.spef; do \
	  test $$spef -nt $(FINAL_DB) || { echo "handoff: $$spef is older than $(FINAL_DB)"; exit 1; }; \
	done
	@$(call fingerprint,$@,$(HANDOFF_INPUTS),handoff)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Copies, not links, so that a later run of the flow cannot change the GDS
# or the database under the other views.
$(HANDOFF)/ccp_slice.odb: $(HANDOFF_STAMP)
	install -m 0644 $(FINAL_DB) $@

$(HANDOFF)/ccp_slice.gds: $(HANDOFF_STAMP)
	install -m 0644 $(FINAL_GDS) $@

$(HANDOFF)/ccp_slice.lef: $(HANDOFF_STAMP) scripts/handoff_abstract.tcl flow/tcl/rules.tcl
	@mkdir -p $(STAGE_LOGS)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_LEF=$@ openroad -no_init -exit scripts/handoff_abstract.tcl \
	  > $(STAGE_LOGS)/handoff_abstract.log 2>&1 || { tail -n 20 $(STAGE_LOGS)/handoff_abstract.log; exit 1; }
	@grep '^abstract:' $(STAGE_LOGS)/handoff_abstract.log

$(HANDOFF)/ccp_slice.v $(HANDOFF)/ccp_slice_physical.v &: $(HANDOFF_STAMP) scripts/handoff_netlists.tcl
	@mkdir -p $(STAGE_LOGS)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_LOGICAL=$(HANDOFF)/ccp_slice.v HANDOFF_PHYSICAL=$(HANDOFF)/ccp_slice_physical.v \
	  openroad -no_init -exit scripts/handoff_netlists.tcl \
	  > $(STAGE_LOGS)/handoff_netlists.log 2>&1 || { tail -n 20 $(STAGE_LOGS)/handoff_netlists.log; exit 1; }
	@grep '^netlists:' $(STAGE_LOGS)/handoff_netlists.log

# SS and FF are the sign-off run's own extraction. TT is extracted here in
# the same way.
$(HANDOFF)/ccp_slice_ss.spef: $(HANDOFF_STAMP)
	install -m 0644 $(HANDOFF_SPEF)/SS.spef $@

$(HANDOFF)/ccp_slice_ff.spef: $(HANDOFF_STAMP)
	install -m 0644 $(HANDOFF_SPEF)/FF.spef $@

$(HANDOFF)/ccp_slice_tt.spef: $(HANDOFF_STAMP) scripts/handoff_spef.tcl
	@mkdir -p $(STAGE_LOGS)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$@ openroad -no_init -exit scripts/handoff_spef.tcl \
	  > $(STAGE_LOGS)/handoff_spef.log 2>&1 || { tail -n 20 $(STAGE_LOGS)/handoff_spef.log; exit 1; }
	@grep '^spef:' $(STAGE_LOGS)/handoff_spef.log

# One SDC for each mode and corner, since the port delays at the pins carry
# the slice's insertion delay at that corner.
# Usage: $(eval $(call handoff_sdc,MODE,CORNER))
define handoff_sdc
$(HANDOFF)/ccp_slice_$(1)_$(2).sdc: $(HANDOFF)/ccp_slice_$(2).spef scripts/handoff_sdc.tcl flow/constraints/ccp_slice_$(1).sdc
	@mkdir -p $(STAGE_LOGS)
	HANDOFF_DB=$(FINAL_DB) HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_MODE_SDC=flow/constraints/ccp_slice_$(1).sdc \
	  HANDOFF_SPEF=$$< HANDOFF_SDC=$$@ openroad -no_init -exit scripts/handoff_sdc.tcl \
	  > $(STAGE_LOGS)/handoff_sdc_$(1)_$(2).log 2>&1 || { tail -n 20 $(STAGE_LOGS)/handoff_sdc_$(1)_$(2).log; exit 1; }
	@grep '^sdc:' $(STAGE_LOGS)/handoff_sdc_$(1)_$(2).log
endef

HANDOFF_SDCS :=
$(foreach mode,func shift,$(foreach corner,ss tt ff, \
  $(eval $(call handoff_sdc,$(mode),$(corner))) \
  $(eval HANDOFF_SDCS += $(HANDOFF)/ccp_slice_$(mode)_$(corner).sdc)))

# The rule report is handed over as measured. A report whose rules are not
# all met still counts, but a run that ends without a verdict does not.
$(HANDOFF)/rule_report.txt: $(HANDOFF_STAMP) scripts/rule_report.tcl flow/tcl/rules.tcl
	@mkdir -p $(STAGE_LOGS)
	RULES_DB=$(FINAL_DB) RULES_REPORT=$@ openroad -no_init -exit scripts/rule_report.tcl \
	  > $(STAGE_LOGS)/handoff_rule_report.log 2>&1 || true
	@grep -E '^rules: (FAIL|every rule met)' $(STAGE_LOGS)/handoff_rule_report.log \
	  || { rm -f $@; tail -n 20 $(STAGE_LOGS)/handoff_rule_report.log; exit 1; }

HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,ccp_slice.odb ccp_slice.gds ccp_slice.lef ccp_slice.v ccp_slice_physical.v \
                   ccp_slice_ss.spef ccp_slice_tt.spef ccp_slice_ff.spef rule_report.txt) $(HANDOFF_SDCS)

# ----------------------------------------------------------------------------
# Abstract check
# ----------------------------------------------------------------------------
# The abstract must leave every reserved track open and cover the rest of
# the layout, and the GDS must have no shape on a reserved track. Each bad
# input in tests/cases/ writes a changed LEF or GDS, and counts as rejected
# only when the check prints its FAIL line.
ABSTRACT_CASES := $(sort $(wildcard tests/cases/abstract_*.py))
CHECK_ABSTRACT  = $(PYTHON_EXE) scripts/check_abstract.py --def $(BUILD)/final.def \
                    --platform $(PLATFORM) --rules flow/tcl/rules.tcl

.PHONY: handoff-check handoff-cases
handoff-check: $(HANDOFF)/ccp_slice.lef $(HANDOFF)/ccp_slice.gds
	@mkdir -p $(STAGE_LOGS)
	$(CHECK_ABSTRACT) --lef $(HANDOFF)/ccp_slice.lef --gds $(HANDOFF)/ccp_slice.gds | tee $(STAGE_LOGS)/handoff_check.log

handoff-cases: $(HANDOFF)/ccp_slice.lef $(HANDOFF)/ccp_slice.gds
	@mkdir -p $(STAGE_LOGS) $(HANDOFF_CASES); \
	failed=0; \
	for patch in $(ABSTRACT_CASES); do \
	  name=$$(basename $$patch .py); \
	  if ! $(PYTHON_EXE) $$patch $(HANDOFF)/ccp_slice.lef $(HANDOFF)/ccp_slice.gds \
	       $(HANDOFF_CASES)/$$name.lef $(HANDOFF_CASES)/$$name.gds > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: the bad input was not written"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  elif $(CHECK_ABSTRACT) --lef $(HANDOFF_CASES)/$$name.lef --gds $(HANDOFF_CASES)/$$name.gds \
	       >> $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^abstract: FAIL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep '^abstract: FAIL' $(STAGE_LOGS)/$$name.log; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	  rm -f $(HANDOFF_CASES)/$$name.lef $(HANDOFF_CASES)/$$name.gds; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Integration figures
# ----------------------------------------------------------------------------
# The clk_axi alignment limits and the reset wire of the integration notes,
# read at SS and FF from the routed database and the sign-off run's
# parasitics. Like the views, they never start the flow. An empty
# INTEGRATION_SPEF reads a database that has no extraction yet on its
# global routes. Each bad input in tests/cases/ is a patch applied in
# memory, and counts as rejected only when the run prints its FAIL line.
INTEGRATION_DB    ?= $(FINAL_DB)
INTEGRATION_SPEF  ?= $(HANDOFF_SPEF)
INTEGRATION_CASES := $(sort $(wildcard tests/cases/integration_figures_*.tcl))

# The inputs must exist and each SPEF must be newer than the database.
integration_inputs = test -e $(INTEGRATION_DB) \
    || { echo "integration_figures: FAIL, $(INTEGRATION_DB) is missing, make signoff builds it"; exit 1; }; \
  for spef in $(if $(INTEGRATION_SPEF),$(INTEGRATION_SPEF)/SS.spef $(INTEGRATION_SPEF)/FF.spef); do \
    test -e $$spef || { echo "integration_figures: FAIL, $$spef is missing, make signoff builds it"; exit 1; }; \
    test $$spef -nt $(INTEGRATION_DB) || { echo "integration_figures: FAIL, $$spef is older than $(INTEGRATION_DB)"; exit 1; }; \
  done

# Usage in a recipe: $(call integration_run,CORNER,SPEF NAME)
integration_run = env INTEGRATION_DB=$(INTEGRATION_DB) INTEGRATION_CORNER=$(1) \
  $(if $(INTEGRATION_SPEF),INTEGRATION_SPEF=$(INTEGRATION_SPEF)/$(2).spef) \
  openroad -no_init -exit scripts/integration_figures.tcl

.PHONY: integration-figures integration-figures-cases
integration-figures:
	@mkdir -p $(STAGE_LOGS); \
	$(integration_inputs); \
	failed=0; \
	for corner in ss ff; do \
	  $(call integration_run,$$corner,$${corner^^}) | tee $(STAGE_LOGS)/integration_figures_$$corner.log || failed=1; \
	done; \
	exit $$failed

integration-figures-cases:
	@mkdir -p $(STAGE_LOGS); \
	$(integration_inputs); \
	failed=0; \
	for patch in $(INTEGRATION_CASES); do \
	  name=$$(basename $$patch .tcl); \
	  if INTEGRATION_PATCH=$$patch $(call integration_run,ff,FF) > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  elif grep -q '^integration_figures: FAIL' $(STAGE_LOGS)/$$name.log; then \
	    echo "$$name: rejected"; grep '^integration_figures: FAIL' $(STAGE_LOGS)/$$name.log; \
	  else \
	    echo "$$name: no verdict"; tail -n 5 $(STAGE_LOGS)/$$name.log; failed=1; \
	  fi; \
	done; \
	exit $$failed

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------
# The timing model comes from flow/timing_model.mk. The manifest fails when
# any view, the Liberty files included, is missing from the folder.
.PHONY: handoff handoff-views handoff-manifest
handoff-views: $(HANDOFF_VIEWS)

handoff-manifest:
	$(PYTHON_EXE) scripts/handoff_manifest.py $(HANDOFF)

handoff: handoff-views handoff-check handoff-cases timing-model timing-model-check
	@$(MAKE) --no-print-directory handoff-manifest
