# Global routing checks

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir scan_chains.tcl]

# Connect the supplies of the repair buffers
global_connect

spm_check_macros
spm_check_supplies
spm_check_reserved_tracks
spm_scan_check $::env(RESULTS_DIR)/scan_chains.tsv

# Give each trunk guide its twin on the other trunk layer
# The detailed router changes track where a guide holds one layer only, and
# it then dropped to M4. This runs after the last incremental global route.
spm_rules_pair_trunk_guides
lassign [spm_rules_check_trunk_guides] checked violations
if { $violations > 0 } {
  utl::error FLW 973 "$violations of $checked trunk guides lie off the trunk layers outside pin access."
}
# Keep trunk wires off the via pad lines
# The grid's M5 to M8 stacks put their M6 pads only on the middle tracks under
# the M8 straps, one line every six reserved-track periods. Each of those lines
# is blocked across the die for detailed routing, so a trunk on M6, which double
# spacing holds to a middle track, never meets a pad and takes the free middle
# track beside it, within one period. The block comes after global routing,
# since the global router took the 171 lines out of its trunk capacity and
# routed one trunk net on M4.
set block [ord::get_db_block]
set pad_layer [spm_rules_layer M6]
set pad_half [expr { [$pad_layer getWidth] / 2 }]
set die [$block getDieArea]
set pad_tracks [spm_rules_pad_tracks]
set reserved [spm_rules_reserved_dbu M6]
set period [expr { [lindex $reserved 1] - [lindex $reserved 0] }]
foreach y $pad_tracks {
  if { ($y - [lindex $reserved 0]) % $period != $period / 2 } {
    utl::error FLW 976 "A grid via pad lies on M6 at y = [spm_rules_microns $y] um, off the middle tracks."
  }
  odb::dbObstruction_create $block $pad_layer [$die xMin] [expr { $y - $pad_half }] [$die xMax] [expr { $y + $pad_half }]
}
utl::info FLW 974 [format "Pad tracks: %d M6 lines with via pads blocked across the die, %d of %d middle tracks left free." \
  [llength $pad_tracks] [expr { [llength $reserved] - [llength $pad_tracks] }] [llength $reserved]]

report_clock_skew -setup
report_clock_skew -hold
foreach corner [sta::scenes] {
  puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}

# Congestion map for the run records
if { [catch { gui::show "source [file join $flow_dir congestion_map.tcl]" false } message] } {
  utl::warn FLW 998 "No congestion map: $message"
}
