# Netlist for the scan shift simulation

read_db $::env(DATABASE)
set block [ord::get_db_block]
puts "scan shift: read $::env(DATABASE), [llength [$block getInsts]] instances"

# Break chain 0 in the faulty copy
# The flops at steps 100 and 200 trade scan inputs, so steps 100 to 199 close on themselves.
if { $::env(FAULT) == 1 } {
  set wanted [dict create]
  set stream [open $::env(CHAINS) r]
  while { [gets $stream line] >= 0 } {
    set fields [split $line "\t"]
    if { [lindex $fields 0] == "0" && [lindex $fields 2] == "flop" && [lindex $fields 1] in {100 200} } {
      dict set wanted [lindex $fields 3] [lindex $fields 1]
    }
  }
  close $stream
  set found {}
  foreach inst [$block getInsts] {
    if { [dict exists $wanted [string map {\\ ""} [$inst getName]]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 2 } {
    puts "scan shift: FAIL, steps 100 and 200 of chain 0 not found for the faulty copy"
    exit 1
  }
  lassign $found first second
  set first_input [[$first findITerm SI] getNet]
  set second_input [[$second findITerm SI] getNet]
  [$first findITerm SI] disconnect
  [$second findITerm SI] disconnect
  [$first findITerm SI] connect $second_input
  [$second findITerm SI] connect $first_input
  puts "scan shift: faulty copy, scan inputs of [$first getName] and [$second getName] swapped"
}

# Leave out cells without function
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} } {
      incr signals
    }
  }
  if { $signals == 0 } {
    lappend physical [$master getName]
  }
}
if { [llength $physical] > 0 } {
  puts "scan shift: left out [join $physical {, }]"
  write_verilog -remove_cells $physical $::env(NETLIST)
} else {
  write_verilog $::env(NETLIST)
}
puts "scan shift: wrote $::env(NETLIST)"
