# Scan chains and global placement checks

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir scan_chains.tcl]

# Stitch the chains by location, and buffer the scan enable
spm_scan_stitch
spm_scan_enable_tree

# Connect the supplies of the port buffers
global_connect

spm_check_setup
spm_check_macros
spm_check_supplies 1
spm_check_reserved_tracks
spm_report_slack
