# Clock latency balancing

# The tree builder balances the branches behind clock gates only coarsely: after
# it, the flops behind some gates were clocked 100 ps before others of clk_core.
# This step lifts every early group of registers by buffers in front of the cell
# that drives the group, so the whole group moves together. Groups behind a
# clock gate are lifted at the gate first, then what is still early at its leaf
# buffer or gate.

# The estimate right after insert_buffer left the new nets' loads with the old
# net's slew. A timing update between two estimates clears it.
proc spm_balance_estimate {} {
  estimate_parasitics -placement
  sta::find_timing
  estimate_parasitics -placement
}

# Shorten leaf nets that stretch too far
# The tree builder left a few leaf nets about 90 um long, whose flops saw more
# clock slew at the typical corner than the specification allows. A leaf buffer
# moves to the centre of its loads, which puts the long wire on its input; a
# clock gate keeps its place and gets a buffer at the centre instead.
proc spm_balance_short_leaves { limit cell } {
  # The SRAM clock pins were moved in the database; estimate again, or insert_buffer stops (EST-0104).
  estimate_parasitics -placement
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set moved 0
  set buffered 0
  foreach net [$block getNets] {
    set driver ""
    set loads {}
    set registers 0
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      } elseif { [$iterm getIoType] == "INPUT" } {
        lappend loads $iterm
        if { [[$iterm getMTerm] getSigType] == "CLOCK" && [spm_rules_kind [[$iterm getInst] getMaster]] == "flop" } {
          incr registers
        }
      }
    }
    if { $driver == "" || $registers == 0 } {
      continue
    }
    set box [$driver getBBox]
    set xs [list [$box xMin]]
    set ys [list [$box yMin]]
    set load_x 0
    set load_y 0
    foreach iterm $loads {
      set box [$iterm getBBox]
      lappend xs [$box xMin]
      lappend ys [$box yMin]
      incr load_x [$box xMin]
      incr load_y [$box yMin]
    }
    set length [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $length <= $limit } {
      continue
    }
    set x [expr { $load_x / [llength $loads] }]
    set y [expr { $load_y / [llength $loads] }]
    set inst [$driver getInst]
    if { [spm_rules_kind [$inst getMaster]] == "buffer" } {
      $inst setLocation $x $y
      incr moved
    } else {
      set pins [lmap iterm $loads { get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_split_buffer -net_name clock_split_net
      incr buffered
    }
  }
  return [list $moved $buffered]
}

# Split slow trunk nets
# The tree builder left a few trunk nets that spread over 90 um or more with a
# dozen leaf buffers on them. Their estimated slew at the loads reached 136 ps,
# and the router made the worst of them twice as slow again (240 ps, 76 ps of
# wire at SS), so its registers came out 47 ps later than the balancing saw. A
# slow net's loads are halved along the longer side of their box, and each half
# gets a buffer at its centre, so that both halves keep the same number of
# stages. New nets are judged again in the next pass.
proc spm_balance_trunk_slew { net } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
      }
    }
  }
  return $worst
}

proc spm_balance_pin_centre { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc spm_balance_split_trunks { limit cell passes } {
  set inserted 0
  for { set pass 1 } { $pass <= $passes } { incr pass } {
    spm_balance_estimate
    set slow {}
    foreach net [spm_rules_trunk_nets] {
      set driver ""
      set loads {}
      foreach iterm [$net getITerms] {
        if { [$iterm getIoType] == "OUTPUT" } {
          set driver $iterm
        } elseif { [$iterm getIoType] == "INPUT" } {
          lappend loads $iterm
        }
      }
      if { $driver == "" || [llength $loads] < 2 } {
        continue
      }
      set slew [spm_balance_trunk_slew $net]
      if { $slew > $limit } {
        lappend slow [list $net $loads $slew]
      }
    }
    utl::info FLW 1160 [format "Trunk pass %d: %d nets over %.0f ps, %d buffers so far" $pass [llength $slow] $limit $inserted]
    if { ![llength $slow] } {
      return $inserted
    }
    foreach entry $slow {
      lassign $entry net loads slew
      set points {}
      foreach iterm $loads {
        lappend points [list {*}[spm_balance_pin_centre $iterm] $iterm]
      }
      set xs [lmap point $points { lindex $point 0 }]
      set ys [lmap point $points { lindex $point 1 }]
      set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
      set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
      set points [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
      set middle [expr { [llength $points] / 2 }]
      utl::info FLW 1161 [format "%s: %d loads over %.1f x %.1f um, slew %.1f ps, split %d and %d" [$net getName] \
        [llength $points] [ord::dbu_to_microns $width] [ord::dbu_to_microns $height] $slew $middle [expr { [llength $points] - $middle }]]
      foreach half [list [lrange $points 0 [expr { $middle - 1 }]] [lrange $points $middle end]] {
        set x [expr { round([tcl::mathfunc::double [expr [join [lmap point $half { lindex $point 0 }] +]]] / [llength $half]) }]
        set y [expr { round([tcl::mathfunc::double [expr [join [lmap point $half { lindex $point 1 }] +]]] / [llength $half]) }]
        set pins [lmap point $half { set iterm [lindex $point 2]; get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }]
        insert_buffer -buffer_cell $cell -load_pins $pins -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
          -buffer_name clock_trunk_buffer -net_name clock_trunk_net
        incr inserted
      }
    }
  }
  spm_balance_estimate
  foreach net [spm_rules_trunk_nets] {
    set slew [spm_balance_trunk_slew $net]
    if { $slew > $limit } {
      utl::warn FLW 1162 [format "%s: slew %.1f ps after %d passes" [$net getName] $slew $passes]
    }
  }
  return $inserted
}

# Clock input of the cell that drives a net
proc spm_balance_driver_input { net } {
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

# Clock input of the leaf buffer or gate that drives a register clock pin, or
# with gate set, of the nearest clock gate on its way to the root
proc spm_balance_input { pin gate } {
  set input [spm_balance_driver_input [get_nets -of_objects $pin]]
  if { !$gate } {
    return $input
  }
  while { $input != "" } {
    set kind [spm_rules_kind [[sta::sta_to_db_inst [get_cells -of_objects $input]] getMaster]]
    if { $kind == "clock_gate" } {
      return $input
    }
    set input [spm_balance_driver_input [get_nets -of_objects $input]]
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

# Groups of a clock: {input {earliest latest count}}, keyed by the driver's clock input
proc spm_balance_groups { clock gate } {
  set period [get_property [get_clocks $clock] period]
  set groups [dict create]
  set inputs [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set input [spm_balance_input $pin $gate]
    set latency [spm_balance_latency $pin $period]
    set name [expr { $input == "" ? "" : [get_full_name $input] }]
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

# Lift each early group to within a window below the latest register.
# The window is fixed by the latest register before any lift, and no group is
# lifted past that latest register, so a group that spans the window stays.
proc spm_balance_clock { clock window buffer_cell } {
  set step 15.0
  set inserted 0
  set ceiling ""
  foreach { gate passes } { 1 2 0 4 } {
    for { set pass 1 } { $pass <= $passes } { incr pass } {
      spm_balance_estimate
      lassign [spm_balance_groups $clock $gate] groups inputs
      set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $groups] { lindex $entry 0 }]]
      set latest [tcl::mathfunc::max {*}[lmap entry [dict values $groups] { lindex $entry 1 }]]
      if { $ceiling == "" } {
        set ceiling $latest
      }
      set floor [expr { $ceiling - $window }]
      utl::info FLW 994 [format "%s %s pass %d: %d groups, latency %.1f to %.1f ps, %d buffers so far" \
        $clock [expr { $gate ? "gate" : "leaf" }] $pass [dict size $groups] $earliest $latest $inserted]
      set lifted 0
      dict for {name entry} $groups {
        lassign $entry group_earliest group_latest
        set lift [expr { min($floor - $group_earliest, $ceiling - $group_latest) }]
        if { $name == "" || $lift < $step / 2 } {
          continue
        }
        set count [expr { max(1, int($lift / $step)) }]
        for { set index 0 } { $index < $count } { incr index } {
          insert_buffer -buffer_cell $buffer_cell -load_pins [dict get $inputs $name] \
            -buffer_name clock_balance_buffer -net_name clock_balance_net
          incr inserted
        }
        incr lifted
      }
      if { $lifted == 0 } {
        break
      }
    }
  }

  # Report the spread that the lifts leave
  spm_balance_estimate
  lassign [spm_balance_groups $clock 0] groups inputs
  set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $groups] { lindex $entry 0 }]]
  set latest [tcl::mathfunc::max {*}[lmap entry [dict values $groups] { lindex $entry 1 }]]
  utl::info FLW 997 [format "%s balanced: %d groups, latency %.1f to %.1f ps, %d buffers" \
    $clock [dict size $groups] $earliest $latest $inserted]
  return $inserted
}
