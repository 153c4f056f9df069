# Pins, reserved tracks and floorplan checks

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir pins.tcl]

# Keep every fourth M6 and M7 track free for the top level
spm_rules_reserve_tracks
spm_check_reserved_tracks

# Check the macros and the grid
spm_check_macros
spm_check_supplies
