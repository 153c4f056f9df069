# Clock trunk repair pass

# Run in a session of its own by trunk_route.tcl. A second detailed route in
# one session diverged (1,840 markers after its first iteration, 10,892 after
# its second), while the same pass in a fresh session ended with none.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks load.tcl]
check_load_database $::env(TRUNK_INPUT)
check_load_liberty SS
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pass $::env(TRUNK_PASS)

# Nets that stepped into another trunk's access cells
set trunk [spm_rules_trunk_nets]
set strays [spm_trunk_strays $trunk $grid_x $grid_y]
if {![llength $strays]} {
  utl::info FLW 995 "Trunk pass $pass: every trunk net stays in its own access cells."
  exit 0
}
set groups [spm_trunk_groups $strays $grid_x $grid_y]
set group [lindex $groups 0]
utl::info FLW 994 "Trunk pass $pass: [llength $strays] nets below M5 outside their own access cells,\
  [llength $groups] groups, the first of [llength $group] nets routed again."

# Other nets out, other trunks held, the group's wires removed
set records [spm_trunk_take_out [spm_trunk_other_nets $trunk]]
set held {}
foreach net $trunk {
  if {$net ni $group} {
    lappend held $net
  }
}
set hold [spm_trunk_hold $held]
foreach net $group {
  odb::dbWire_destroy [$net getWire]
}

# Route the group with only its own access cells open
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[lindex [spm_rules_trunk_layers] end] \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_route $group $pass
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_release $hold
spm_trunk_put_back $records

foreach net $group {
  if {[$net getWire] eq "NULL"} {
    utl::error FLW 988 "Trunk pass $pass: [$net getName] has no wire."
  }
}
write_db $::env(TRUNK_OUTPUT)
exit 0
