# Global routing preparation

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Placement rules for the repair's legalization
spm_rules_apply_padding

# Signals on M2 to M7, clock trunks on M5 and M6
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
