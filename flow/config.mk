# ============================================================================
# config.mk : ORFS synthesis settings of ccp_slice
# ============================================================================

FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM        = asap7
export DESIGN_NAME     = ccp_slice
export DESIGN_NICKNAME = ccp_slice

export VERILOG_FILES  = $(PROJECT_ROOT)/rtl/ccp_pkg.sv \
                        $(filter-out %/ccp_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE       = $(FLOW_DIR)/constraints/ccp_slice_func.sdc

# The default bank count stays in the RTL unless make is given BANKS.
ifneq ($(BANKS),)
export VERILOG_TOP_PARAMS = BANKS $(BANKS)
endif

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Mapping is done against the slow corner, with LVT as the main flavour.
export CORNER       = WC
export ASAP7_USE_VT = LVT SLVT

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_DIR)/synth.tcl

# The stock full and half adder cells make slow carry chains on ASAP7.
export ADDER_MAP_FILE =

export ABC_CLOCK_PERIOD_IN_PS = 941
