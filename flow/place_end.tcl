# Detailed placement checks and DEF

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir rules.tcl]

# Connect the supplies of the repair buffers
global_connect

spm_check_setup
spm_check_macros
spm_check_supplies
spm_check_reserved_tracks

# Every cell legal and padded
if { [catch { check_placement -verbose } message] } {
  utl::error FLW 970 "check_placement fails: $message"
}
lassign [spm_rules_check_padding] padded crowded
if { $crowded > 0 } {
  utl::error FLW 971 "$crowded of $padded padded cells have a neighbour within a site."
}
puts "$padded padded cells keep a free site on each side"
spm_report_slack

write_def $::env(RESULTS_DIR)/3_place.def
