# Trunk guide case: one trunk net with guides below M5

# Read DATABASE after global routing and write OUTPUT with the first trunk net's
# M6 guides repeated on M4, as a global router that takes the net for a signal net
# would give it
source [file join [file dirname [file normalize [info script]]] .. .. checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty SS
source [file join [file dirname [file normalize [info script]]] .. .. flow rules.tcl]

set m4 [spm_rules_layer M4]
set copied 0
foreach net [spm_rules_trunk_nets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ne "M6" || [$guide getViaLayer] ne [$guide getLayer]} continue
    odb::dbGuide_create $net $m4 $m4 [$guide getBox] 0
    incr copied
  }
  if {$copied} {
    puts "copied $copied M6 guides of [$net getName] to M4"
    break
  }
}
write_db $::env(OUTPUT)
