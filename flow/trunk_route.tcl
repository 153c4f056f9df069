# Clock trunk pre-route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
set block [ord::get_db_block]
set grid [$block getGCellGrid]
set started [clock seconds]
set_thread_count $::env(NUM_CORES)

# Route the given nets with M2 to M4 blocked outside their access cells
# M1 is no routing layer. The padded M6 lines and the reserved tracks are
# blocked already, since global routing.
proc spm_trunk_route {nets pass} {
  global grid
  set access [dict create]
  foreach net $nets {
    set access [dict merge $access [spm_rules_access_cells $net [$grid getGridX] [$grid getGridY]]]
  }
  set obstructions {}
  foreach layer_name {M2 M3 M4} {
    lappend obstructions {*}[spm_trunk_block_outside [spm_rules_layer $layer_name] $access]
  }
  utl::info FLW 987 "Trunk pass $pass: [llength $nets] nets, [dict size $access] access cells open,\
    [llength $obstructions] obstructions on M2 to M4."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc_$pass.rpt -droute_end_iter 64 -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}

# Trunk nets alone, up to M6
set trunk [spm_rules_trunk_nets]
set others [spm_trunk_other_nets $trunk]
set records [spm_trunk_take_out $others]
utl::info FLW 986 "Trunk pass: [llength $trunk] trunk nets, [llength $others] other signal nets taken out."
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[lindex [spm_rules_trunk_layers] end] \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_route $trunk 1

# Route again each net that stepped into another trunk's access cells
# The first pass opens the access cells of every trunk net at once, so a net
# can still cross another net's cells below M5. Such a net is routed again
# with the other trunks held and only its own access cells open. Nets whose
# cells touch go in different groups.
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set pass 1
for {set round 1} {$round <= 2} {incr round} {
  set strays [spm_trunk_strays $trunk $grid_x $grid_y]
  if {![llength $strays]} break
  set groups [spm_trunk_groups $strays $grid_x $grid_y]
  utl::info FLW 994 "Trunk round $round: [llength $strays] nets below M5 outside their own access cells, [llength $groups] groups."
  foreach group $groups {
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
    spm_trunk_route $group [incr pass]
    spm_trunk_release $hold
  }
}

# Restore the layers and the other nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_put_back $records

# Check the trunk wires
set unrouted 0
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 988 "Trunk pass: $unrouted trunk nets have no wire."
}
lassign [spm_rules_check_trunk] checked violations
utl::info FLW 989 [format "Trunk pass: %d nets, %d trunk rule violations (pieces and spacing), %.1f minutes." \
  $checked $violations [expr {([clock seconds] - $started) / 60.0}]]

write_db $::env(RESULTS_DIR)/5_1_trunk.odb
