# Hold slack at the fast corner, global route against routed

# DATABASE is a global-routed or routed database, SPEF the routed parasitics.
# Without SPEF the script routes the database globally again and estimates
# the wires from that route, as the flow's repair at global route sees them.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty FF

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source routed
} else {
  # Layers and adjustments as the flow's global route sets them
  set ::env(MIN_ROUTING_LAYER) M2
  set ::env(MIN_CLK_ROUTING_LAYER) M2
  set ::env(MAX_ROUTING_LAYER) M7
  source $check_platform/fastroute.tcl
  set_routing_layers -signal M2-M7 -clock M5-M6
  global_route -congestion_iterations 30
  source $check_platform/setRC.tcl
  estimate_parasitics -global_routing
  set source global_route
}

set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]

# Every endpoint within 40 ps of a hold miss
set stream [open $::env(OUTPUT) w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 40] {
  set pin [get_full_name [get_property $path endpoint]]
  puts $stream "$pin [format %.2f [get_property $path slack]]"
  incr count
}
close $stream
puts "hold_gap: $source, $count endpoints within 40 ps written to $::env(OUTPUT)"
