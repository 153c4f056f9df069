# Timing of the patched database after its last route

# Each corner and mode is timed in a session of its own, so that no corner's
# delays reach another's, and the stage fails on any negative slack.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

if { ![info exists ::env(TIMING_CORNER)] } {
  set failed 0
  foreach corner {SS FF} {
    foreach mode {func shift} {
      set ::env(TIMING_CORNER) $corner
      set ::env(TIMING_MODE) $mode
      if { [catch { exec openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr }] } {
        set failed 1
      }
    }
  }
  if { $failed } {
    puts "patch timing: FAIL"
    exit 1
  }
  puts "patch timing: every corner and mode met"
  exit 0
}

source [file join $root checks load.tcl]
check_load_database $::env(TIMING_DATABASE)
check_load_liberty $::env(TIMING_CORNER)
read_spef $::env(TIMING_SPEF)

# Constraints of the mode, with the tree built
set ::clock_tree_built 1
set constraints [expr { [info exists ::env(TIMING_CONSTRAINTS)] ? $::env(TIMING_CONSTRAINTS) : [file join $root constraints] }]
read_sdc [file join $constraints spm_$::env(TIMING_MODE).sdc]

# Worst slack, in ps
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
set slew [sta::max_slew_violation_count]
set load [sta::max_capacitance_violation_count]
puts [format "patch timing: %s %s setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the load limit" \
  $::env(TIMING_CORNER) $::env(TIMING_MODE) $setup $hold $slew $load]
if { $setup < 0 || $hold < 0 } {
  puts "patch timing: FAIL, negative slack at $::env(TIMING_CORNER) in $::env(TIMING_MODE)"
  exit 1
}
if { $slew > 0 || $load > 0 } {
  report_check_types -max_slew -max_capacitance -violators
  puts "patch timing: FAIL, slew or load over the limit at $::env(TIMING_CORNER) in $::env(TIMING_MODE)"
  exit 1
}
