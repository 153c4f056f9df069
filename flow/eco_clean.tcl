# Detailed route of the ECO's database with every wire ordinary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_1_fill.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
set started [clock seconds]

# Mend the spacing between the trunks and their neighbours
# The held trunk wires were special wiring to the router, which then checks no
# corner or end-of-line spacing between them and the wires routed beside them.
# Release 1.2's first sign-off run found 65 such markers on M2 to M4 around
# trunk pin access. A route in which the trunks are ordinary nets finds and mends them,
# and the rules report judges any trunk wire that it moves.
remove_fillers
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clean_drc.rpt -verbose 1

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
spm_check_reserved_tracks
utl::info FLW 1008 [format "Route with ordinary trunk wires took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
write_db $::env(RESULTS_DIR)/6_1_fill.odb
