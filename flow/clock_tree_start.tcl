# Clock tree preparation

source [file join [file dirname [file normalize [info script]]] rules.tcl]

# Placement rules for the tree's legalization
spm_rules_apply_padding
spm_rules_reserve_tracks

# Estimate clock wires as routed trunks
# The trunks route on M5 and M6 at double spacing. Extraction of the routed
# block gave them about 0.11 fF/um against the 0.17 of M5's estimate, which had
# made the long gated branches look 14 ps later than they came out. The
# resistance stays at M5's 0.019 kohm/um.
set_wire_rc -clock -resistance 0.019 -capacitance 0.110

# Take the SRAM clock pins off the tree
# The tree builder would put the macros on a tree of their own, clocked well
# before the flops. Each pin gets a buffer of its own once the tree is built.
set ::spm_sram_clocks {}
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macros
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [$iterm getIoType] != "INPUT" || $net == "NULL" } {
      continue
    }
    set clocked 0
    foreach other [$net getITerms] {
      if { [[$other getMTerm] getSigType] == "CLOCK" } {
        set clocked 1
      }
    }
    if { $clocked } {
      lappend ::spm_sram_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 990 "Took [llength $::spm_sram_clocks] SRAM clock pins off the tree."
if { [llength $::spm_sram_clocks] != $macros } {
  utl::error FLW 991 "Expected one clock pin on each of $macros macros, found [llength $::spm_sram_clocks]."
}
