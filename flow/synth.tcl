# ============================================================================
# synth.tcl : flat Yosys synthesis of ccp_slice for ORFS
# ============================================================================

source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# ----------------------------------------------------------------------------
# Checkpoint
# ----------------------------------------------------------------------------
# The checkpoint names each source by its path from the ORFS folder, which
# holds the checkout's own path. The paths are cut to rtl/ before reading,
# so that the netlist's source attributes are the same in every checkout.
set checkpoint_file [open $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil r]
set checkpoint [read $checkpoint_file]
close $checkpoint_file
regsub -all {[^"|\n]*/(rtl/[^/"|\n]+\.sv:)} $checkpoint {\1} checkpoint

# bad input of a test case, applied in memory
if {[info exists ::env(SYNTH_PATCH)]} {
  source $::env(SYNTH_PATCH)
}

# The cut must leave no trace of the checkout's folder.
set checkout [string trimleft [file dirname [file dirname [file normalize $::env(DESIGN_CONFIG)]]] /]
if {[string first $checkout $checkpoint] >= 0} {
  error "synth: the checkpoint still names the checkout folder $checkout after the source paths were cut"
}
set checkpoint_file [open $::env(OBJECTS_DIR)/1_1_yosys_sources.rtlil w]
puts -nonewline $checkpoint_file $checkpoint
close $checkpoint_file
unset checkpoint
read_rtlil $::env(OBJECTS_DIR)/1_1_yosys_sources.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# ----------------------------------------------------------------------------
# Register arrays
# ----------------------------------------------------------------------------
# Arrays of registers are mapped to flip-flops word by word before the coarse
# passes, which would otherwise merge, widen and share them as memories, so
# that every flip-flop keeps the name and the entry of its RTL register. The
# words are split into bits at once, because later passes narrow a word
# whose upper bits are constant and would drop its bit index.
#
# Splitnets adds the new wires in the address order of the wires that it
# splits, and that order moves with the length of every string that the
# session holds (paths, environment, log text). Each splitnets is therefore
# followed by sort, which puts wires and cells in name order, because ABC's
# mapping follows the order of its input.
yosys proc
memory_collect
memory_map
splitnets
sort
opt_clean

# ----------------------------------------------------------------------------
# Coarse synthesis by module
# ----------------------------------------------------------------------------
# ABC runs once, after flip-flop mapping, so the coarse passes skip it. State
# machines keep their RTL encoding (-nofsm), so that each state register can
# be compared bit by bit with the RTL.
synth -top $::env(DESIGN_NAME) -run :fine -booth -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# Count the cells of each unit below the top with a quick mapping of a copy.
design -save coarse
setattr -mod -set keep_hierarchy 1 $::env(DESIGN_NAME)/c:* %M
flatten
memory_map
opt -fast
techmap
opt -fast
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
abc -script +strash\;dch\;map {*}$lib_args {*}$lib_dont_use_args
opt_clean -purge
tee -o $::env(REPORTS_DIR)/synth_stat_by_module.txt stat {*}$lib_args
design -load coarse

# ----------------------------------------------------------------------------
# Flat gate-level synthesis
# ----------------------------------------------------------------------------
flatten
synth -top $::env(DESIGN_NAME) -run fine: -booth -noabc -nofsm \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

chformal -remove
delete {t:$print}

# Flip-flops take the names of the registers they hold, so sign-off can
# match them with the RTL and find the reset synchronizers.
splitnets
sort
yosys rename -wire -suffix _reg t:*DFF*
opt -purge

# ----------------------------------------------------------------------------
# Technology mapping
# ----------------------------------------------------------------------------
# Flip-flops in the main flavour only
dfflibmap -liberty [lindex $::env(WC_NLDM_DFF_LIB_FILE) 0] {*}$lib_dont_use_args
opt
setundef -zero
log_cmd abc {*}$abc_args

splitnets
sort
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# ----------------------------------------------------------------------------
# Reports and netlist
# ----------------------------------------------------------------------------
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
