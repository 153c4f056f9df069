# Routed database checks

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir scan_chains.tcl]

# Connect the fillers' supplies
global_connect

if { [catch { check_placement -verbose } message] } {
  utl::error FLW 970 "check_placement fails: $message"
}
spm_check_macros
spm_check_supplies
spm_check_reserved_tracks
spm_scan_check $::env(RESULTS_DIR)/scan_chains.tsv
