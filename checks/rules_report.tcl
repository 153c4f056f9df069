# Manufacturability rules report

# Read the database named by DATABASE and the slow Liberty
set checks [file dirname [file normalize [info script]]]
source [file join $checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty SS

# Run the report
source [file join $checks .. flow rules.tcl]
if {[catch {spm_rules_report} message]} {
  puts $message
  exit 1
}
exit 0
