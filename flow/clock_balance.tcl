# Clock latency balancing

# The tree builder balances the branches behind clock gates only coarsely: after
# it, the flops behind some gates were clocked 100 ps before others of clk_core.
# This step lifts every early leaf group. A group is the set of register clock
# pins on one net, and its buffers go in front of the cell that drives that net,
# a leaf buffer or a clock gate, so the whole group moves together.

# Clock input of the cell that drives a register clock pin's net
proc spm_balance_input { pin } {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set inst [get_cells -of_objects $driver]
    set kind [spm_rules_kind [[sta::sta_to_db_inst $inst] getMaster]]
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      set type [[[sta::sta_to_db_pin $input] getMTerm] getSigType]
      if { $kind in {buffer inverter} || ($kind == "clock_gate" && $type == "CLOCK") } {
        return $input
      }
    }
  }
  return ""
}

# Latency of the active edge at a register clock pin, at the slow corner
proc spm_balance_latency { pin period } {
  set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
  if { [regexp {^(SDFL|DFFL)} [$master getName]] } {
    return [expr { [get_property $pin arrival_max_fall] - $period / 2.0 }]
  }
  return [get_property $pin arrival_max_rise]
}

# Leaf groups of a clock: {input {earliest latest count}}, keyed by the driver's clock input
proc spm_balance_groups { clock } {
  set period [get_property [get_clocks $clock] period]
  set groups [dict create]
  set inputs [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set input [spm_balance_input $pin]
    if { $input == "" } {
      continue
    }
    set latency [spm_balance_latency $pin $period]
    set name [get_full_name $input]
    dict set inputs $name $input
    if { [dict exists $groups $name] } {
      lassign [dict get $groups $name] earliest latest count
      dict set groups $name [list [expr { min($earliest, $latency) }] [expr { max($latest, $latency) }] [incr count]]
    } else {
      dict set groups $name [list $latency $latency 1]
    }
  }
  return [list $groups $inputs]
}

# Lift each early group to within a window below the latest group
proc spm_balance_clock { clock window buffer_cell } {
  set step 15.0
  set inserted 0
  for { set pass 1 } { $pass <= 6 } { incr pass } {
    estimate_parasitics -placement
    lassign [spm_balance_groups $clock] groups inputs
    set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $groups] { lindex $entry 0 }]]
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $groups] { lindex $entry 1 }]]
    set floor [expr { $latest - $window }]
    utl::info FLW 994 [format "%s pass %d: %d leaf groups, latency %.1f to %.1f ps, %d buffers so far" \
      $clock $pass [dict size $groups] $earliest $latest $inserted]
    set lifted 0
    dict for {name entry} $groups {
      set group_earliest [lindex $entry 0]
      if { $group_earliest >= $floor } {
        continue
      }
      set count [expr { max(1, int(($floor - $group_earliest) / $step)) }]
      for { set index 0 } { $index < $count } { incr index } {
        insert_buffer -buffer_cell $buffer_cell -load_pins [dict get $inputs $name] \
          -buffer_name clock_balance -net_name clock_balance
        incr inserted
      }
      incr lifted
    }
    if { $lifted == 0 } {
      break
    }
  }
  return $inserted
}
