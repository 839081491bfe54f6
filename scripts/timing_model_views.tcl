# ============================================================================
# timing_model_views.tcl : kit views and routed slice at one corner
# ============================================================================

if {[info exists ::env(THREADS)]} {
  set_thread_count $::env(THREADS)
}

# Only one corner is read. With several corners in one timer a written
# model takes the slow corner's clock-to-output into the fast view.
set kit_corner [string toupper $corner]
source $platform/liberty_suppressions.tcl
suppress_message STA 1111
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
unsuppress_message STA 1111

read_db $database
read_spef $spef
set block [ord::get_db_block]
