# Global routing preparation

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Placement rules for the repair's legalization
spm_rules_apply_padding

# Keep trunk wires off the via pad rows
# The grid's M5 to M8 stacks put their M6 pads only on the middle tracks under
# the M8 straps. Each of those lines is blocked across the die, so a trunk on
# M6, which double spacing holds to a middle track, never meets a pad and has
# no reason to leave M5 and M6.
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
set middle_tracks [llength $reserved]
utl::info FLW 974 [format "Pad tracks: %d M6 lines with via pads blocked across the die, %d of %d middle tracks left free." \
  [llength $pad_tracks] [expr { $middle_tracks - [llength $pad_tracks] }] $middle_tracks]

# Signals on M2 to M7, clock trunks on M5 and M6
# The global router keeps a net to the clock layers when its type is CLOCK and it drives no
# register clock pin. The trunk rule sets that type on exactly the trunk nets.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
