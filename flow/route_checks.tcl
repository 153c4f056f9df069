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

# Give each trunk guide its twin on the other trunk layer
# The detailed router changes track where a guide holds one layer only, and
# it then dropped to M4. This runs after the last incremental global route.
spm_rules_pair_trunk_guides
lassign [spm_rules_check_trunk_guides] checked violations
if { $violations > 0 } {
  utl::error FLW 973 "$violations of $checked trunk guides lie off the trunk layers outside pin access."
}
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
