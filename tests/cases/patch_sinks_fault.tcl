# Added flop on a clock gate's output net

# Moves the first added flop's clock pin from its leaf net to the net of the
# clock gate that drives the leaf's tree, the fault that the sink check must find.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set stream [open $::env(PATCH_CELLS)]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  set fields [split $line "\t"]
  if { [lindex $fields 0] == "sink" } {
    set name [lindex $fields 1]
    break
  }
}
set flop [$block findInst $name]
set clock [$flop findITerm CLK]
set net [$clock getNet]

# Walk up the leaf's buffers to the clock gate
while { 1 } {
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver == "" } {
    error "no driver on [$net getName]"
  }
  set master [[$driver getInst] getMaster]
  if { [string match ICG* [$master getName]] } {
    break
  }
  set input ""
  foreach iterm [[$driver getInst] getITerms] {
    if { [$iterm isInputSignal] } {
      set input $iterm
    }
  }
  set net [$input getNet]
}
$clock disconnect
$clock connect $net
puts "fault: [$flop getName] moved to clock gate net [$net getName]"
write_db $::env(OUTPUT)
