# Timing repair after the clock tree

# Port budgets count from the built tree, so read the SDC again.
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)

source [file join [file dirname [file normalize [info script]]] rules.tcl]
spm_rules_apply_padding
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
