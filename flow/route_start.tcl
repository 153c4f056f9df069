# Global routing preparation

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Placement rules for the repair's legalization
spm_rules_apply_padding

# Keep trunk wires off the via pads
# Double spacing holds a trunk wire to the middle track of its reserved period, and the grid's
# via pads sit on middle tracks. Each pad's track is blocked over the pad and 0.6 um, about one
# routing cell, on either side, so a trunk moves to the next period's middle track before the
# pad. Blocking the whole line under each pad (spm_rules_block_pad_tracks) took 306 of the 1,039
# middle tracks across the die, and trunk nets that cross the bank field went round by two to
# four times their span.
set block [ord::get_db_block]
set pad_layer [spm_rules_layer M6]
set pad_half [expr { [$pad_layer getWidth] / 2 }]
set pad_reach [expr { [$block getDbUnitsPerMicron] * 6 / 10 }]
set pad_count 0
foreach net_name {VDD VSS} {
  foreach box [spm_rules_wire_boxes [$block findNet $net_name]] {
    lassign $box layer_name x_low y_low x_high y_high
    if { $layer_name != "M6" || $x_high - $x_low > 4 * [$pad_layer getWidth] } {
      continue
    }
    set y [expr { ($y_low + $y_high) / 2 }]
    odb::dbObstruction_create $block $pad_layer [expr { $x_low - $pad_reach }] [expr { $y - $pad_half }] \
      [expr { $x_high + $pad_reach }] [expr { $y + $pad_half }]
    incr pad_count
  }
}
utl::info FLW 974 "Pad tracks: $pad_count M6 via pads blocked on their track, 0.6 um each side."

# Signals on M2 to M7, clock trunks on M5 and M6
# The global router keeps a net to the clock layers when its type is CLOCK and it drives no
# register clock pin. The trunk rule sets that type on exactly the trunk nets.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
