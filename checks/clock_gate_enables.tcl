# Clock gate enable timing

# Setup and hold slack at every clock gate's enable and test enable, in the
# loaded session's constraints and parasitics. Returns the number of pins that
# miss by more than the margin in ps. repair_timing does not take these pins
# for endpoints, so the ECO reads them after its repair.
proc check_clock_gate_enables { {margin_ps 0} } {
  set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
  if { [llength $gates] == 0 } {
    error "check: no clock gate in the design"
  }
  set clock_pins {}
  set pins {}
  foreach pin [get_pins -of_objects $gates -filter "direction == input"] {
    if { [get_property $pin is_clock] } {
      continue
    }
    lappend pins $pin
  }
  if { [llength $pins] == 0 } {
    error "check: the clock gates have no enable pins"
  }
  set misses 0
  set worst_setup 1e30
  set worst_hold 1e30
  set unconstrained 0
  foreach pin $pins {
    foreach {kind property} {setup slack_max hold slack_min} {
      # Slack in the SDC's unit, ps, or INF for a pin without a check
      set slack_ps [get_property $pin $property]
      if { ![string is double -strict $slack_ps] || abs($slack_ps) > 1e20 } {
        if { $kind eq "setup" && [string match */ENA [get_full_name $pin]] } {
          incr unconstrained
        }
        continue
      }
      if { $kind eq "setup" } {
        set worst_setup [expr { min($worst_setup, $slack_ps) }]
      } else {
        set worst_hold [expr { min($worst_hold, $slack_ps) }]
      }
      if { $slack_ps < $margin_ps } {
        incr misses
        puts [format "check: clock gate %s %s slack %.1f ps, under %.1f ps" [get_full_name $pin] $kind $slack_ps $margin_ps]
      }
    }
  }
  if { $unconstrained > 0 } {
    puts "check: $unconstrained clock gate enables have no setup check"
    incr misses $unconstrained
  }
  puts [format "check: %d clock gates, %d enable pins, worst setup %.1f ps, worst hold %.1f ps, %d misses" \
    [llength $gates] [llength $pins] $worst_setup $worst_hold $misses]
  return $misses
}
