# Clock arrivals of the added flops against their siblings

# Each corner runs in a session of its own. A new flop passes when it hangs on
# its sibling's leaf net and its late arrival lies within the domain's span.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]

if { ![info exists ::env(CORNER)] } {
  set failed 0
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    if { [catch { exec openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr }] } {
      set failed 1
    }
  }
  puts [expr { $failed ? "patch sinks: FAIL" : "patch sinks: every added flop on its sibling's leaf net" }]
  exit $failed
}

source [file join $root checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]
unset_timing_derate
set block [ord::get_db_block]

# Late arrivals of every rising-edge flop of each clock, for its span
set clock_of [dict create]
set spans [dict create]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
    dict set clock_of [get_full_name $pin] [get_name $clock]
  }
  if { [llength $arrivals] == 0 } {
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  dict set spans [get_name $clock] [list $low $high]
  puts [format "patch sinks: %s %s rising-edge flops arrive from %.1f to %.1f ps" $::env(CORNER) [get_name $clock] $low $high]
}

# Each added flop against its sibling
set failed 0
set stream [open $::env(PATCH_CELLS)]
set lines [split [read $stream] "\n"]
close $stream
set count 0
foreach line $lines {
  set fields [split $line "\t"]
  if { [lindex $fields 0] != "sink" } {
    continue
  }
  lassign $fields kind name sibling leaf
  set flop [$block findInst $name]
  set other [$block findInst [string map {[ \\[ ] \\]} $sibling]]
  if { $flop == "NULL" || $other == "NULL" } {
    puts "patch sinks: FAIL, $name or $sibling missing"
    set failed 1
    continue
  }
  set flop_net [[$flop findITerm CLK] getNet]
  set other_net [[$other findITerm CLK] getNet]
  set flop_pin [get_pins "[$flop getName]/CLK"]
  set other_pin [get_pins "[$other getName]/CLK"]
  set flop_arrival [get_property $flop_pin arrival_max_rise]
  set other_arrival [get_property $other_pin arrival_max_rise]
  if { ![dict exists $clock_of [get_full_name $other_pin]] } {
    puts "patch sinks: FAIL, sibling $sibling is clocked by no rising edge"
    set failed 1
    continue
  }
  lassign [dict get $spans [dict get $clock_of [get_full_name $other_pin]]] low high
  set same [expr { $flop_net == $other_net }]
  set verdict [expr { $same && $flop_arrival >= $low && $flop_arrival <= $high ? "pass" : "MISS" }]
  if { $verdict != "pass" } {
    set failed 1
  }
  puts [format "patch sinks: %s %s on %s, %.1f ps, sibling %s %.1f ps, difference %+.1f ps %s" \
    $::env(CORNER) [string map {\\ {}} $name] [string map {\\ {}} [$flop_net getName]] $flop_arrival \
    [string map {\\ {}} $sibling] $other_arrival [expr { $flop_arrival - $other_arrival }] $verdict]
  incr count
}
if { $count == 0 } {
  puts "patch sinks: FAIL, no added flop listed"
  set failed 1
}
exit $failed
