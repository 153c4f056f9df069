# Global routing preparation

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Placement rules for the repair's legalization
spm_rules_apply_padding

# Signals on M2 to M7, clock trunks on M5 and M6
# The global router keeps a net to the clock layers when its type is CLOCK and it drives no
# register clock pin. The trunk rule sets that type on exactly the trunk nets.
source $::env(FASTROUTE_TCL)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock [join [spm_rules_trunk_layers] -]
