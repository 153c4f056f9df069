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
