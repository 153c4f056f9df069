# Detailed route around the held clock trunks

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_trunk.odb 5_1_grt.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
set started [clock seconds]

# Hold the trunk wires
set trunk [spm_rules_trunk_nets]
set hold [spm_trunk_hold $trunk]

# Route the other nets
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5

# Give the trunks their wires back
spm_trunk_release $hold
utl::info FLW 990 [format "Detailed route around the trunks took %.1f minutes." \
  [expr {([clock seconds] - $started) / 60.0}]]

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  utl::error FLW 991 "The design has unrouted nets after detailed routing."
}
report_design_area
write_db $::env(RESULTS_DIR)/5_2_route.odb
