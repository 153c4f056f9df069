# Last route session

# Read the ECO's database without fillers
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks load.tcl]
check_load_database $::env(CLEAN_INPUT)
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]

# Route with every wire ordinary
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clean_drc.rpt -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
spm_check_reserved_tracks
write_db $::env(RESULTS_DIR)/6_1_fill.odb
