# Trunk nets routed again after the routing stage

# Run in a session of its own by spm_trunk_route_again, one group a session,
# since a second detailed route in one session diverged in the trunk stage.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks load.tcl]
check_load_database $::env(TRUNK_AGAIN_INPUT)
check_load_liberty SS
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
source [file join $flow_dir trunk_keep.tcl]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set label $::env(TRUNK_AGAIN_LABEL)

# Nets asked for, and the first group whose access cells do not touch
set stream [open $::env(TRUNK_AGAIN_NETS)]
set names [split [string trim [read $stream]] \n]
close $stream
set trunk [spm_rules_trunk_nets]
set asked {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || $net ni $trunk} {
    utl::error FLW 1023 "Routing again under the trunk rule: $name is no trunk net of the database."
  }
  lappend asked $net
}
set group [lindex [spm_trunk_groups $asked $grid_x $grid_y] 0]
utl::info FLW 1024 "Trunk nets routed again ($label): [llength $group] of [llength $asked],\
  [lmap net $group {$net getName}]"

# Other nets out, other trunks held, the group's wires removed
set records [spm_trunk_take_out [spm_trunk_other_nets $trunk]]
set held {}
foreach net $trunk {
  if {$net ni $group} {
    lappend held $net
  }
}
set hold [spm_trunk_hold_kept $held]
foreach net $group {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the group with only its own access cells open below M5
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[lindex [spm_rules_trunk_layers] end] \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_route $group $label
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_release $hold
spm_trunk_put_back $records

# Judge the new wires
foreach net $group {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 1025 "Trunk net [$net getName] has no wire after its route ($label)."
  }
}
set strays [spm_trunk_strays $group $grid_x $grid_y]
if {[llength $strays]} {
  utl::warn FLW 1026 "[llength $strays] trunk nets routed again stay below M5 outside their access cells:\
    [lmap net $strays {$net getName}]"
}
set stream [open $::env(TRUNK_AGAIN_NETS) w]
foreach net $asked {
  if {$net ni $group} {
    puts $stream [$net getName]
  }
}
close $stream
write_db $::env(TRUNK_AGAIN_OUTPUT)
utl::info FLW 1027 "Trunk nets routed again ($label): [llength $group] nets, [llength $strays] below M5 outside access."
