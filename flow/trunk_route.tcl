# Clock trunk pre-route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Trunk nets alone
set trunk [spm_rules_trunk_nets]
set others [spm_trunk_other_nets $trunk]
set records [spm_trunk_take_out $others]
utl::info FLW 986 "Trunk pass: [llength $trunk] trunk nets, [llength $others] other signal nets taken out."

# Block M2 to M4 outside the trunk nets' pin access
# M1 is no routing layer. The padded M6 lines and the reserved tracks are
# blocked already, since global routing.
set grid [$block getGCellGrid]
set access [dict create]
foreach net $trunk {
  set access [dict merge $access [spm_rules_access_cells $net [$grid getGridX] [$grid getGridY]]]
}
set obstructions {}
foreach layer_name {M2 M3 M4} {
  lappend obstructions {*}[spm_trunk_block_outside [spm_rules_layer $layer_name] $access]
}
utl::info FLW 987 "Trunk pass: [dict size $access] access cells open, [llength $obstructions] obstructions on M2 to M4."

# Route the trunks up to M6
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[lindex [spm_rules_trunk_layers] end] \
  -clock [join [spm_rules_trunk_layers] -]
detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc.rpt -droute_end_iter 64 -verbose 1

# Restore the layers, the obstructions and the other nets
foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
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
