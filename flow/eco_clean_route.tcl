# Last route session

# Read the ECO's database without fillers
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks load.tcl]
check_load_database $::env(CLEAN_INPUT)
check_load_liberty SS
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir trunk.tcl]
source [file join $flow_dir trunk_keep.tcl]

# Hold every trunk wire with its keep-outs
set hold [spm_trunk_hold_kept [spm_rules_trunk_nets]]

# Route the other nets
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clean_drc.rpt -verbose 1
spm_trunk_release $hold

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
spm_check_reserved_tracks
write_db $::env(RESULTS_DIR)/6_1_fill.odb
