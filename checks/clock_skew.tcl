# Clock skew of each domain

set script [file normalize [info script]]
set checks [file dirname $script]
set limit 80.0

# Run each corner in a session of its own
if {![info exists ::env(CORNER)]} {
  set failed 0
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  exit $failed
}

source [file join $checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty $::env(CORNER)

# Read the parasitics, or extract them
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef [file join [file dirname $::env(DATABASE)] skew_$::env(CORNER).spef]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $check_platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the functional constraints with the tree built, without the derates
set ::clock_tree_built 1
if {[info exists ::env(SDC)]} {
  read_sdc $::env(SDC)
} else {
  read_sdc [file join $checks .. constraints spm_func.sdc]
}
unset_timing_derate

# Active edge of a register clock pin, from its cell's clock-to-output arc
proc active_edge {pin} {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  foreach arcs [$cell timing_arc_sets] {
    if {[$arcs role] eq "Reg Clk to Q"} {
      return [[lindex [$arcs timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

# Latency of every flop and SRAM clock pin, early and late
set failed 0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set edge [active_edge $pin]
    set offset [expr {$edge eq "rise" ? 0.0 : $period / 2}]
    lappend late [expr {[get_property $pin arrival_max_$edge] - $offset}]
    lappend early [expr {[get_property $pin arrival_min_$edge] - $offset}]
  }
  if {![llength $late]} {
    puts "check: $name reaches no register"
    set failed 1
    continue
  }
  set late_skew [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set early_skew [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set skew [expr {max($late_skew, $early_skew)}]
  set verdict [expr {$skew > $limit ? "MISS" : "pass"}]
  puts [format "check: %s %-8s %5d sinks, latency %.1f to %.1f ps, skew %.1f ps late and %.1f ps early (limit %.0f) %s" \
    $::env(CORNER) $name [llength $late] [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] \
    $late_skew $early_skew $limit $verdict]
  if {$skew > $limit} {
    set failed 1
  }
}
exit $failed
