# ============================================================================
# 2_4_pdn.tcl : power grid with vias between the reserved tracks
# ============================================================================

set input_db 2_3_rules_taps.odb
source [file dirname [info script]]/setup.tcl
source $flow_tcl/rules.tcl

set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strap positions
# ----------------------------------------------------------------------------
# Every M5 to M8 via stack lands on M6 and M7. Straps are therefore centred
# between two reserved tracks: M5 straps (which fix the x of the stack) in a
# free span of M7, M8 straps (which fix its y) in a free span of M6. Pitches
# and pair spacings are whole multiples of the five-track period, so every
# stack of the grid sits in such a span.
set m6_tracks [rules_reserved_tracks M6]
set m7_tracks [rules_reserved_tracks M7]
set period    [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]
if {[lindex $m6_tracks 1] - [lindex $m6_tracks 0] != $period} {
  error "M6 and M7 reserved tracks have different periods"
}

proc first_free_centre {tracks edge} {
  set first  [lindex $tracks 0]
  set period [expr {[lindex $tracks 1] - $first}]
  expr {$first + $period / 2 + $period * int(ceil(double($edge - $first - $period / 2) / $period))}
}

proc um {value} {
  expr {double($value) / [$::block getDbUnitsPerMicron]}
}

proc dbu {value} {
  expr {round($value * [$::block getDbUnitsPerMicron])}
}

# pdngen offsets count from the core edge to the centre of the first strap.
set m5_offset [um [expr {[first_free_centre $m7_tracks [$core xMin]] - [$core xMin]}]]
set m8_offset [um [expr {[first_free_centre $m6_tracks [$core yMin]] - [$core yMin]}]]

# The rows in the macro channels are the narrowest. Each must be crossed by
# one VDD and one VSS strap, whose centres are two periods apart, so the
# M5 pitch is the row width less that pair, in whole periods, and at most
# 17 periods (5.44 um).
set narrowest [$core dx]
foreach row [$block getRows] {
  set narrowest [expr {min($narrowest, [[$row getBBox] dx])}]
}
set m5_width  0.12
set m5_pair   [expr {2 * $period + [dbu $m5_width]}]
set m5_pitch  [expr {min(17, ($narrowest - $m5_pair) / $period) * $period}]
if {$m5_pitch < 4 * $period} {
  error "rows of [um $narrowest] um leave no room for M5 strap pairs"
}
puts [format "pdn: M5 pitch %.3f um for rows down to %.3f um" [um $m5_pitch] [um $narrowest]]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The chip top feeds the slice on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width \
  -spacing [um [expr {2 * $period - [dbu $m5_width]}]] -pitch [um $m5_pitch] -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 \
  -spacing [um [expr {16 * $period - [dbu 1.6]}]] -pitch [um [expr {32 * $period}]] -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 \
  -spacing [um [expr {16 * $period - [dbu 1.6]}]] -pitch [um [expr {32 * $period}]] -offset 2.56

# A stack of at most two cuts each way keeps its M6 and M7 landings inside
# the four free tracks. The cut pitches keep V6 and V7 apart as the deck
# wants (V6 needs 45 nm, which the tool's own pitch misses), and V8 clear of
# the M8 to M9 spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# The core M5 straps pass over the macros, whose obstructions end at M4,
# and join the macros' M4 supply pins.
define_pdn_grid -name macros -macro -cells fakeram_256x128 -voltage_domains CORE
add_pdn_connect -grid macros -layers {M4 M5}

# pdngen stops with PDN-0179 (unable to repair channels) when M6 and M7
# both carry the reservations, although the straps above keep every via
# off them. The grid is built with the reservations lifted, they are put
# back at once, and the count below proves that no power shape touches one.
foreach obstruction [$block getObstructions] {
  if {[[[$obstruction getBBox] getTechLayer] getName] in $rules_reserved_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
pdngen
rules_reserve_tracks

set overlaps [rules_count_reserved_overlaps]
puts "pdn: $overlaps power shapes on reserved tracks"
if {$overlaps > 0} {
  error "the power grid touches reserved tracks"
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_pdn.odb
