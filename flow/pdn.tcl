# Power grid

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions clear of the reserved tracks
# The M5 to M8 via stacks leave pads on M6 and M7. An M5 strap's stack sits
# on its centre line, so each M5 strap is centred on the middle track between
# two reserved M7 tracks (track 2 of every 4). Each M8 strap is one
# reserved-track period wide and centred on a middle M6 track, so its stacks
# put pads on that one M6 line and on no other. Those lines are blocked across
# the die for detailed routing (route_checks.tcl). A double-spaced clock trunk on M6
# fits only on a middle track, and with the padded lines six periods apart
# a free middle track lies within one period of any point. An M8 pitch of
# 12 periods gives the stacks the density that the static drop needs
# (doc/spec.rst, Power grid).
# Strap pitches are whole multiples of the reserved-track period, and
# pdngen's offsets locate strap centres.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m7_reserved [spm_rules_reserved_dbu M7]
set m6_reserved [spm_rules_reserved_dbu M6]
set period [expr { [lindex $m7_reserved 1] - [lindex $m7_reserved 0] }]
set period_um [expr { $period / double($micron) }]

# Offset of the first strap centre from the core edge, in microns
proc spm_strap_offset { target core_edge period half_width } {
  set offset [expr { ($target - $core_edge) % $period }]
  while { $offset < $half_width } {
    incr offset $period
  }
  return [expr { $offset / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

set m5_width 0.12
set m5_pitch [expr { 20 * $period / double($micron) }]
set m5_offset [spm_strap_offset [expr { [lindex $m7_reserved 0] + $period / 2 }] [$core xMin] $period \
  [expr { int($m5_width * $micron / 2) }]]

set m8_periods 1
set m8_width [expr { $m8_periods * $period / double($micron) }]
set m8_pitch [expr { 12 * $period / double($micron) }]
set m8_offset [spm_strap_offset [expr { [lindex $m6_reserved 0] + $period / 2 }] [$core yMin] $period \
  [expr { int($m8_width * $micron / 2) }]]

set m9_width 1.6
set m9_pitch [expr { 40 * $period / double($micron) }]
set m9_offset [expr { $m9_pitch / 4 }]

puts [format "Straps: M5 %.3f um every %.3f um from %.3f, M8 %.3f um every %.3f um from %.3f, M9 %.3f um every %.3f um" \
  $m5_width $m5_pitch $m5_offset $m8_width $m8_pitch $m8_offset $m9_width $m9_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset $m5_offset \
  -spacing [expr { $m5_pitch / 2 - $m5_width }]
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset $m8_offset \
  -spacing [expr { $m8_pitch / 2 - $m8_width }]
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset $m9_offset \
  -spacing [expr { $m9_pitch / 2 - $m9_width }]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# One stack on each middle track under an M8 strap
# An odd period count puts the cut rows on the strap centre and whole periods
# from it, which are middle tracks. An even count would put them on the reserved tracks.
if { $m8_periods % 2 != 1 } {
  utl::error FLW 975 "M8 straps must span an odd number of reserved-track periods, not $m8_periods."
}
add_pdn_connect -grid core -layers {M5 M8} -split_cuts [list M6 $period_um M7 $period_um]

# The deck wants V8 cuts 114 nm apart, wider than the via rule gives.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply stripes run across them on M4, and the core grid's M5
# straps pass over, so a V4 at each crossing joins them.
set macro_masters {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_masters] -voltage_domains CORE \
  -halo "$::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y)"
add_pdn_connect -grid macros -layers {M4 M5}
