# ============================================================================
# setup.tcl : kit views, corners and layers for every stage
# ============================================================================

set build    $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set flow_tcl [file dirname [info script]]

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
} else {
  set_thread_count 4
}

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Setup is timed at SS and hold at SS and FF. The macro has a typical view
# only, which serves both corners. The kit's RVT view at FF is a later
# release whose arcs differ from SS for a few cells, which STA-1111 reports
# once per arc while the views are read.
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
define_corners ss ff

foreach corner {ss ff} {
  set kit_corner [string toupper $corner]
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeram_256x128.lib
}
unsuppress_message STA 1111

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The first stage starts from LEF and the netlist, every later one from the
# database of the stage before it.
if {$input_db eq ""} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
  read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  read_lef $platform/lef/fakeram_256x128.lef
} else {
  read_db $build/$input_db
}

set db    [ord::get_db]
set tech  [$db getTech]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and layers
# ----------------------------------------------------------------------------
# Signals may use M1 to M7 and M8 and M9 carry only the power mesh. The
# kit's cells have their pins on M1, so the router starts at M2.
if {$input_db ne ""} {
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7
}
