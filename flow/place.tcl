# Placement rules

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Pad flops, clock gates and cells with four or more signal pins by a site a side
spm_rules_apply_padding

# Keep the reserved M6 and M7 tracks blocked
spm_rules_reserve_tracks
