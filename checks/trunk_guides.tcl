# Clock trunk guides

# Read the global-routed database named by DATABASE and the slow Liberty
set checks [file dirname [file normalize [info script]]]
source [file join $checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty SS

# Every trunk guide on M5 and M6 outside pin access
source [file join $checks .. flow rules.tcl]
lassign [spm_rules_check_trunk_guides] checked violations
if {$violations > 0} {
  puts "check: trunk guides MISS, $violations guides off the trunk layers on $checked trunk nets"
  exit 1
}
puts "check: trunk guides pass on $checked trunk nets"
exit 0
