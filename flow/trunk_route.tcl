# Clock trunk pre-route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
set started [clock seconds]
set_thread_count $::env(NUM_CORES)

# Trunk nets alone, up to M6
set trunk [spm_rules_trunk_nets]
set others [spm_trunk_other_nets $trunk]
set records [spm_trunk_take_out $others]
utl::info FLW 986 "Trunk pass: [llength $trunk] trunk nets, [llength $others] other signal nets taken out."
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-[lindex [spm_rules_trunk_layers] end] \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_route $trunk 1

# Restore the layers and the other nets
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
spm_trunk_put_back $records
set unrouted 0
foreach net $trunk {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  utl::error FLW 988 "Trunk pass: $unrouted trunk nets have no wire."
}
set input $::env(RESULTS_DIR)/5_1_trunk_1.odb
write_db $input

# Route again each net that stepped into another trunk's access cells
# The first pass opens the access cells of every trunk net at once, so a net
# can still cross another net's cells below M5. Each later pass routes one
# group of such nets again, with the other trunks held and only the group's
# own access cells open, in a session of its own. Nets whose cells touch go in
# different groups.
set last_pass 9
for {set pass 2} {$pass <= $last_pass} {incr pass} {
  set output $::env(RESULTS_DIR)/5_1_trunk_$pass.odb
  file delete $output
  exec env TRUNK_INPUT=$input TRUNK_OUTPUT=$output TRUNK_PASS=$pass \
    openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir trunk_group.tcl] >@ stdout 2>@ stderr
  if {![file exists $output]} break
  set input $output
}
if {$pass > $last_pass} {
  utl::warn FLW 996 "Trunk passes: the last of $last_pass passes still routed a group, so nets may stay outside their own access cells."
}
file copy -force $input $::env(RESULTS_DIR)/5_1_trunk.odb

# Rules report on the trunk database
# It fails while any trunk piece or spacing violation is left, which the
# detailed route does not change, so the stage goes on and the report is read here.
set report_failed [catch {exec env DATABASE=$::env(RESULTS_DIR)/5_1_trunk.odb \
  openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir .. checks rules_report.tcl] >@ stdout 2>@ stderr}]
utl::info FLW 989 [format "Trunk passes: %d routed, rules report %s, %.1f minutes." [expr {min($pass - 1, $last_pass)}] \
  [expr {$report_failed ? "failed" : "passed"}] [expr {([clock seconds] - $started) / 60.0}]]
