# ============================================================================
# physical.mk : floorplan to placement stages of ccp_slice
# ============================================================================

BUILD     ?= build/ccp_slice
NETLIST   ?= $(BUILD)/1_synth.v
SDC       ?= flow/constraints/ccp_slice_func.sdc
THREADS   ?= 4
FLOW_HOME ?= /opt/orfs/flow

PHYSICAL_TCL := flow/tcl
PLACED_DB    := $(BUILD)/3_place.odb
SCAN_CHAINS  := $(BUILD)/scan_chains.txt
STAGE_LOGS   := $(BUILD)/logs

export BUILD NETLIST SDC THREADS FLOW_HOME

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Each stage reads the database of the one before and writes its own. The
# log keeps the whole output, and stage_times.txt the wall time in seconds.
# Usage in a recipe: $(call run_stage,NAME)
run_stage = mkdir -p $(STAGE_LOGS); \
  start=$$(date +%s); \
  if ! openroad -no_init -exit $(PHYSICAL_TCL)/$(1).tcl > $(STAGE_LOGS)/$(1).log 2>&1; then \
    tail -n 20 $(STAGE_LOGS)/$(1).log; exit 1; \
  fi; \
  echo "$(1) $$(( $$(date +%s) - start ))" >> $(STAGE_LOGS)/stage_times.txt; \
  grep -E '^(floorplan|macros|pins|rules|taps|pdn|scan|placed|cts|grt|route|eco|final):' $(STAGE_LOGS)/$(1).log || true

COMMON_TCL := $(PHYSICAL_TCL)/setup.tcl $(PHYSICAL_TCL)/rules.tcl

# A stage reruns when the content of its inputs changes: its stamp holds the
# hash of the database before it and of its scripts (fingerprint, in the
# top Makefile). Usage: $(eval $(call stage,NAME,INPUT,EXTRA_FILES))
define stage
$(BUILD)/$(1).inputs: $(2) FORCE
	@$$(call fingerprint,$$@,$(2) $(PHYSICAL_TCL)/$(1).tcl $(COMMON_TCL) $(3),$(1))

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@$$(call run_stage,$(1))
endef

$(eval $(call stage,2_1_floorplan,$(NETLIST),))
$(eval $(call stage,2_2_macros,$(BUILD)/2_1_floorplan.odb,))
$(eval $(call stage,2_3_rules_taps,$(BUILD)/2_2_macros.odb,))
$(eval $(call stage,2_4_pdn,$(BUILD)/2_3_rules_taps.odb,))
$(eval $(call stage,2_5_scan_swap,$(BUILD)/2_4_pdn.odb,))
$(eval $(call stage,3_1_gplace,$(BUILD)/2_5_scan_swap.odb,$(SDC)))
$(eval $(call stage,3_2_scan_stitch,$(BUILD)/3_1_gplace.odb,))
$(eval $(call stage,3_3_repair,$(BUILD)/3_2_scan_stitch.odb,$(SDC)))
$(eval $(call stage,3_4_dplace,$(BUILD)/3_3_repair.odb,$(SDC)))
$(eval $(call stage,4_1_cts,$(BUILD)/3_4_dplace.odb,$(SDC) $(PHYSICAL_TCL)/clock.tcl))
$(eval $(call stage,4_2_clocks,$(BUILD)/4_1_cts.odb,$(SDC) $(PHYSICAL_TCL)/clock.tcl))
$(eval $(call stage,4_3_repair,$(BUILD)/4_2_clocks.odb,$(SDC)))
$(eval $(call stage,5_1_grt,$(BUILD)/4_3_repair.odb,$(SDC) $(PHYSICAL_TCL)/trunk_drops.tcl $(PHYSICAL_TCL)/clock.tcl))
$(eval $(call stage,5_2_route,$(BUILD)/5_1_grt.odb,$(addprefix $(PHYSICAL_TCL)/,trunk_drops.tcl 5_2_trunks.tcl 5_2_detail.tcl 5_2_corners.tcl)))
$(eval $(call stage,5_3_eco,$(BUILD)/5_2_route.odb,$(SDC) $(addprefix $(PHYSICAL_TCL)/,trunk_drops.tcl 5_3_eco_tiles.tcl 5_3_eco_analysis.tcl 5_3_eco_edit.tcl 5_3_eco_route.tcl 5_3_eco_check.tcl)))
$(eval $(call stage,5_4_fill,$(BUILD)/5_3_eco.odb,))

$(SCAN_CHAINS): $(BUILD)/3_2_scan_stitch.odb

$(PLACED_DB): $(BUILD)/3_4_dplace.odb
	ln -sf 3_4_dplace.odb $@

.PHONY: floorplan gplace place cts grt route eco
floorplan: $(BUILD)/2_5_scan_swap.odb
gplace: $(BUILD)/3_2_scan_stitch.odb
place: $(PLACED_DB)
cts: $(BUILD)/4_3_repair.odb
grt: $(BUILD)/5_1_grt.odb
route: $(BUILD)/5_2_route.odb
eco: $(BUILD)/5_3_eco.odb

# ----------------------------------------------------------------------------
# Final database and GDS
# ----------------------------------------------------------------------------
# The fill stage also writes the DEF and the netlist. The GDS is merged by
# the flow's KLayout script from the DEF, with a technology file whose LEF
# paths are made for the build folder. The macro has no layout of its own.
FINAL_DB  := $(BUILD)/final.odb
FINAL_GDS := $(BUILD)/final.gds
PLATFORM  := $(FLOW_HOME)/platforms/asap7
KLAYOUT   := $(BUILD)/klayout

$(FINAL_DB): $(BUILD)/5_4_fill.odb
	ln -sf 5_4_fill.odb $@

$(FINAL_GDS): $(FINAL_DB)
	mkdir -p $(KLAYOUT)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM)/KLayout/asap7.lyt \
	  --output $(KLAYOUT)/asap7.lyt \
	  --lef-files $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	    $(PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	    $(PLATFORM)/lef/fakeram_256x128.lef \
	  --reference-dir $(abspath $(BUILD))
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=ccp_slice \
	  -rd in_def=$(abspath $(BUILD))/final.def \
	  -rd in_files="$(PLATFORM)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_R_220121a.gds $(PLATFORM)/gds/asap7sc7p5t_28_SL_220121a.gds" \
	  -rd seal_file="" \
	  -rd out_file=$(abspath $@) \
	  -rd tech_file=$(abspath $(KLAYOUT))/asap7.lyt \
	  -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(STAGE_LOGS)/6_gds.log 2>&1 || { tail -n 20 $(STAGE_LOGS)/6_gds.log; exit 1; }

.PHONY: gds
gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# check-floorplan holds the placed database to the floorplan and scan
# targets. check-floorplan-cases applies each patch of tests/cases/ to the
# database in memory and passes only if the check rejects every one.
FLOORPLAN_CASES := $(sort $(wildcard tests/cases/floorplan_*.tcl))

.PHONY: check-floorplan check-floorplan-cases
CHECK_DB ?= $(PLACED_DB)

check-floorplan: $(CHECK_DB) $(SCAN_CHAINS)
	CHECK_DB=$(CHECK_DB) openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-cases: $(CHECK_DB) $(SCAN_CHAINS)
	@mkdir -p $(STAGE_LOGS); \
	failed=0; \
	for patch in $(FLOORPLAN_CASES); do \
	  name=$$(basename $$patch .tcl); \
	  if CHECK_DB=$(CHECK_DB) CHECK_PATCH=$$patch openroad -no_init -exit scripts/check_floorplan.tcl \
	       > $(STAGE_LOGS)/$$name.log 2>&1; then \
	    echo "$$name: accepted, but must be rejected"; failed=1; \
	  else \
	    echo "$$name: rejected"; grep '^check: FAIL' $(STAGE_LOGS)/$$name.log || true; \
	  fi; \
	done; \
	exit $$failed
