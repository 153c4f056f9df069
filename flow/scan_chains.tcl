# Scan chains

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir hierarchy.tcl]
source [file join $flow_dir rules.tcl]

# Chains of each clock, in scan port order
set ::spm_scan_clocks { clk_core 8 pclk 1 }

proc spm_scan_plain { name } {
  return [string map {\\ ""} $name]
}

# Kind of a standard cell; macros count as sinks
proc spm_scan_kind { inst } {
  if { [[$inst getMaster] getType] != "CORE" } {
    return macro
  }
  return [spm_rules_kind [$inst getMaster]]
}

proc spm_scan_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return ""
}

# Loads of a net: input pins and output ports
proc spm_scan_load_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "OUTPUT" } {
      incr count
    }
  }
  return $count
}

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc spm_scan_clock_root { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [spm_scan_driver $net]
    if { $driver == "" } {
      return ""
    }
    set inst [$driver getInst]
    set kind [spm_scan_kind $inst]
    set input ""
    foreach iterm [$inst getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      if { $kind in {buffer inverter} || ($kind == "clock_gate" && [[$iterm getMTerm] getSigType] == "CLOCK") } {
        set input $iterm
      }
    }
    if { $input == "" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Scan loads of a net, through buffers and inverters: {flop inst inversions} or {port name inversions}.
# Hold repair put seven buffers on one shift step, so the trace goes 16 cells deep.
proc spm_scan_loads { net { inversions 0 } { depth 16 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set kind [spm_scan_kind $inst]
    if { [[$iterm getMTerm] getName] == "SI" } {
      lappend found [list flop $inst $inversions]
    } elseif { $depth > 0 && $kind in {buffer inverter} } {
      set step [expr { $kind == "inverter" }]
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend found {*}[spm_scan_loads [$output getNet] [expr { $inversions + $step }] [expr { $depth - 1 }]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if { [string match scan_out* [$bterm getName]] } {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  return $found
}

# Flops reached from a net through D pins, directly or through one buffer or inverter
proc spm_scan_data_loads { net { depth 1 } } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] != "INPUT" } {
      continue
    }
    set inst [$iterm getInst]
    set kind [spm_scan_kind $inst]
    if { [[$iterm getMTerm] getName] == "D" } {
      lappend found $inst
    } elseif { $depth > 0 && $kind in {buffer inverter} } {
      foreach output [$inst getITerms] {
        if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
          lappend found {*}[spm_scan_data_loads [$output getNet] [expr { $depth - 1 }]]
        }
      }
    }
  }
  return $found
}

# Whether a flop is the first stage of an spm_sync
proc spm_scan_first_stage { inst } {
  set name [spm_scan_plain [$inst getName]]
  set path [spm_enclosing $name spm_sync]
  if { $path == "" } {
    return 0
  }
  return [string match "first_stage*" [string range $name [expr { [string length $path] + 1 }] end]]
}

proc spm_scan_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Split units {x y weight members} into parts of equal weight, cutting the longer side each time
proc spm_scan_bisect { units parts } {
  if { $parts == 1 } {
    return [list $units]
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set units [lsort -integer -index $axis $units]
  set total 0
  foreach unit $units {
    incr total [lindex $unit 2]
  }
  set low_parts [expr { $parts / 2 }]
  set target [expr { double($total) * $low_parts / $parts }]
  set sum 0
  set cut 0
  foreach unit $units {
    if { $sum >= $target } {
      break
    }
    incr sum [lindex $unit 2]
    incr cut
  }
  return [concat [spm_scan_bisect [lrange $units 0 [expr { $cut - 1 }]] $low_parts] \
    [spm_scan_bisect [lrange $units $cut end] [expr { $parts - $low_parts }]]]
}

# Order units in bands across the group, alternating direction, from the south or from the north.
# The band height that gives the shortest serpentine is about sqrt(3 A / N).
proc spm_scan_serpentine { units from_south row_height } {
  if { [llength $units] < 2 } {
    return $units
  }
  set xs [lmap unit $units { lindex $unit 0 }]
  set ys [lmap unit $units { lindex $unit 1 }]
  set left [tcl::mathfunc::min {*}$xs]
  set bottom [tcl::mathfunc::min {*}$ys]
  set top [tcl::mathfunc::max {*}$ys]
  set area [expr { double([tcl::mathfunc::max {*}$xs] - $left + $row_height) * ($top - $bottom + $row_height) }]
  set band [expr { max($row_height, int(sqrt(3.0 * $area / [llength $units]) / $row_height) * $row_height) }]
  set keyed {}
  foreach unit $units {
    lassign $unit x y
    if { $from_south } {
      set index [expr { ($y - $bottom) / $band }]
    } else {
      set index [expr { ($top - $y) / $band }]
    }
    set along [expr { $index % 2 ? -$x : $x }]
    lappend keyed [list $index $along $unit]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# Scan flops by clock, with each synchronizer's first stage joined to its second
proc spm_scan_units { } {
  set block [ord::get_db_block]
  set flops [dict create]
  set first_stages {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    set clock [spm_scan_clock_root [[$inst findITerm CLK] getNet]]
    if { ![dict exists $::spm_scan_clocks $clock] } {
      utl::error FLW 980 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    dict set flops [$inst getName] $clock
    if { [spm_scan_first_stage $inst] } {
      lappend first_stages $inst
    }
  }

  # Keep each first stage next to its own second stage
  set joined [dict create]
  set pairs [dict create]
  foreach first $first_stages {
    set seconds [lsort -unique [spm_scan_data_loads [[$first findITerm QN] getNet]]]
    if { [llength $seconds] != 1 || ![dict exists $flops [[lindex $seconds 0] getName]] } {
      utl::error FLW 981 "Synchronizer stage [$first getName] feeds [llength $seconds] scan flops, expected its second stage."
    }
    set second [lindex $seconds 0]
    dict set pairs [$first getName] $second
    dict set joined [$second getName] 1
  }

  set units [dict create]
  foreach clock [dict keys $::spm_scan_clocks] {
    dict set units $clock {}
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $flops $name] || [dict exists $joined $name] } {
      continue
    }
    set members [list $inst]
    if { [dict exists $pairs $name] } {
      lappend members [dict get $pairs $name]
    }
    set edge [expr { [string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise" }]
    dict lappend units [dict get $flops $name] [list {*}[spm_scan_center $inst] [llength $members] $members $edge]
  }
  utl::info FLW 982 "Scan flops: [dict size $flops], [dict size $pairs] synchronizer pairs kept together"
  return $units
}

# Only load of a net when that is a buffer: its output net, else the net itself
proc spm_scan_past_buffer { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "INPUT" } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] == 1 && [spm_scan_kind [[lindex $loads 0] getInst]] == "buffer" } {
    foreach output [[[lindex $loads 0] getInst] getITerms] {
      if { [$output getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
        return [$output getNet]
      }
    }
  }
  return $net
}

# Put a port buffer inside the core next to its port
proc spm_scan_place_at_port { buffer port } {
  set block [ord::get_db_block]
  set master [$buffer getMaster]
  set core [$block getCoreArea]
  set box [$port getBBox]
  set x [expr { max([$core xMin], min([$core xMax] - [$master getWidth], [$box xMin])) }]
  set y [expr { max([$core yMin], min([$core yMax] - [$master getHeight], [$box yMin])) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Connect a chain: scan_in, the flops' SI pins in order, scan_out.
# The ports keep the buffers that port buffering gave them.
proc spm_scan_connect { index flops } {
  set block [ord::get_db_block]
  set input_port [$block findBTerm "scan_in\[$index\]"]
  set output_port [$block findBTerm "scan_out\[$index\]"]
  if { $input_port == "NULL" || $output_port == "NULL" } {
    utl::error FLW 983 "Ports scan_in\[$index\] and scan_out\[$index\] must both exist."
  }
  set net [$input_port getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input_port connect $net
  }

  # Give scan_in a port buffer where it has none
  # Port buffering runs before the chains exist, when scan_in has no load.
  if { [spm_scan_past_buffer $net] == $net } {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_in_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "scan_in_net_$index"]
    [$buffer findITerm Y] connect $net
    spm_scan_place_at_port $buffer $input_port
    utl::info FLW 989 "scan_in\[$index\] gets a port buffer."
  }
  set net [spm_scan_past_buffer $net]
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if { $net == "NULL" } {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # Find the tie cell or flop behind scan_out, through buffers that feed nothing else
  # Repair can leave the port's net, or a net behind its buffer, driving
  # functional loads too. Such a net keeps its driver, so the walk stops there.
  set tie_net [$output_port getNet]
  set sink $output_port
  while { $tie_net != "NULL" && [spm_scan_load_count $tie_net] == 1 } {
    set driver [spm_scan_driver $tie_net]
    if { $driver == "" || [spm_scan_kind [$driver getInst]] != "buffer" } {
      break
    }
    foreach iterm [[$driver getInst] getITerms] {
      if { [$iterm getIoType] == "INPUT" } {
        set sink $iterm
      }
    }
    set tie_net [$sink getNet]
  }

  # Give the port a buffer of its own where its net feeds logic
  # The old net goes on feeding the logic, so it gives up the port's name,
  # which the Verilog writer would otherwise join to the port.
  if { $sink == $output_port && $tie_net != "NULL" && [spm_scan_load_count $tie_net] > 1 } {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set buffer [odb::dbInst_create $block $master "scan_out_buffer_$index"]
    set port_name [$output_port getName]
    if { [$tie_net getName] == $port_name } {
      $tie_net rename "scan_out_logic_$index"
    }
    $output_port disconnect
    if { [$block findNet $port_name] == "NULL" } {
      set port_net [odb::dbNet_create $block $port_name]
    } else {
      set port_net [odb::dbNet_create $block "scan_out_net_$index"]
    }
    $output_port connect $port_net
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $net
    spm_scan_place_at_port $buffer $output_port
    utl::info FLW 979 "scan_out\[$index\] gets its own buffer, since its net also feeds logic."
    return
  }

  # Move that load onto the chain and drop the tie cell if nothing else uses it
  $sink disconnect
  $sink connect $net
  if { $tie_net != "NULL" } {
    set others [llength [$tie_net getBTerms]]
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if { [$iterm getIoType] == "OUTPUT" && [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      } else {
        incr others
      }
    }
    if { $others == 0 } {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tie_net
    }
  }
}

# Walk every chain from its scan input; fail on any broken rule
proc spm_scan_trace { } {
  set block [ord::get_db_block]
  set scan_flops [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] != "NULL" } {
      dict set scan_flops [$inst getName] 1
    }
  }
  set visited [dict create]
  set chains {}
  set faults {}
  set count [tcl::mathop::+ {*}[dict values $::spm_scan_clocks]]
  for { set index 0 } { $index < $count } { incr index } {
    set port [$block findBTerm "scan_in\[$index\]"]
    if { $port == "NULL" || [$port getNet] == "NULL" } {
      lappend faults "scan_in\[$index\] is missing or drives nothing"
      continue
    }
    set steps {}
    set clocks {}
    set edge_seen fall
    set loads [spm_scan_loads [$port getNet]]
    set last ""
    set end ""
    set out_inversions 0
    while { [llength $loads] == 1 && [lindex $loads 0 0] == "flop" } {
      lassign [lindex $loads 0] kind inst inversions
      set name [$inst getName]
      if { [dict exists $visited $name] } {
        lappend faults "$name lies on two chains"
        break
      }
      dict set visited $name 1
      set edge [expr { [string match SDFL* [[$inst getMaster] getName]] ? "fall" : "rise" }]
      if { $edge == "fall" && $edge_seen == "rise" } {
        lappend faults "chain $index passes from a rising-edge flop to the falling-edge $name"
      }
      set edge_seen $edge
      lappend clocks [spm_scan_clock_root [[$inst findITerm CLK] getNet]]
      # A flop's state is its captured value; the previous flop hands on its QN, the inverse of its state.
      set invert [expr { ($inversions + ([llength $steps] > 0)) % 2 }]
      lappend steps [list $name $edge $invert]
      set last $inst
      set loads [spm_scan_loads [[$inst findITerm QN] getNet]]
    }
    if { [llength $loads] == 1 && [lindex $loads 0 0] == "port" } {
      set end [lindex $loads 0 1]
      set out_inversions [expr { ([lindex $loads 0 2] + 1) % 2 }]
      if { $end != "scan_out\[$index\]" } {
        lappend faults "chain $index ends on $end"
      }
    } else {
      lappend faults "chain $index reaches [llength $loads] scan loads after [llength $steps] flops"
    }
    if { $last != "" && [spm_scan_first_stage $last] } {
      lappend faults "chain $index ends on the synchronizer first stage [$last getName]"
    }
    if { [llength [lsort -unique $clocks]] != 1 } {
      lappend faults "chain $index mixes the clocks [lsort -unique $clocks]"
    }
    lappend chains [list $index [lindex $clocks 0] $steps $end $out_inversions]
  }
  set off_chain [expr { [dict size $scan_flops] - [dict size $visited] }]
  if { $off_chain != 0 } {
    lappend faults "$off_chain scan flops on no chain"
  }
  return [list $chains $faults]
}

# Chain order for the scan shift simulation
proc spm_scan_write { chains file_name } {
  set stream [open $file_name w]
  puts $stream "# Irkut-SPM scan chains"
  puts $stream "# One line a step: chain, step, kind, name, clock edge, inverts."
  puts $stream "# A flop's state is the value that it captured; its cell drives QN, the inverse."
  puts $stream "# inverts is 1 where a flop's new state is the inverse of the previous step's value"
  puts $stream "# (the scan_in pin or the previous flop's state), and on the scan_out line where the"
  puts $stream "# pin shows the inverse of the last flop's state. Names are the netlist's, unescaped."
  puts $stream "# All falling-edge flops of a chain come before its rising-edge flops."
  foreach chain $chains {
    lassign $chain index clock steps end out_inversions
    puts $stream "chain\t$index\tclock\t$clock\tflops\t[llength $steps]"
    puts $stream "$index\t0\tscan_in\tscan_in\[$index\]\t-\t0"
    set step 1
    foreach entry $steps {
      lassign $entry name edge invert
      puts $stream "$index\t$step\tflop\t[spm_scan_plain $name]\t$edge\t$invert"
      incr step
    }
    puts $stream "$index\t$step\tscan_out\t$end\t-\t$out_inversions"
  }
  close $stream
}

# Check the chains and write their order
proc spm_scan_check { file_name } {
  lassign [spm_scan_trace] chains faults
  foreach fault [lrange $faults 0 19] {
    puts "  scan fault: $fault"
  }
  if { [llength $faults] > 0 } {
    utl::error FLW 984 "[llength $faults] scan chain faults."
  }
  set lengths [lmap chain $chains { llength [lindex $chain 2] }]
  utl::info FLW 985 "[llength $chains] scan chains, lengths [join $lengths {, }]"
  spm_scan_write $chains $file_name
}

proc spm_scan_stitch { } {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set units [spm_scan_units]

  # Cut each clock's flops into chains by location
  # The groups go west to east onto that clock's scan ports in the same order.
  set chains [dict create]
  set first 0
  dict for {clock count} $::spm_scan_clocks {
    set groups [spm_scan_bisect [dict get $units $clock] $count]
    set groups [lsort -real -index 0 [lmap group $groups {
      list [expr { [tcl::mathop::+ 0.0 {*}[lmap unit $group { lindex $unit 0 }]] / max(1, [llength $group]) }] $group
    }]]
    set ports {}
    for { set index $first } { $index < $first + $count } { incr index } {
      set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
      lappend ports [list $index [$box xMin]]
    }
    set ports [lsort -integer -index 1 $ports]
    incr first $count
    foreach entry $groups port $ports {
      set group [lindex $entry 1]
      set falling {}
      set rising {}
      foreach unit $group {
        if { [lindex $unit 4] == "fall" } {
          lappend falling $unit
        } else {
          lappend rising $unit
        }
      }

      # Falling-edge flops first, from the south, then rising-edge flops back to the south
      set flops {}
      foreach unit [concat [spm_scan_serpentine $falling 1 $row_height] [spm_scan_serpentine $rising 0 $row_height]] {
        lappend flops {*}[lindex $unit 3]
      }
      dict set chains [lindex $port 0] $flops
    }
  }

  dict for {index flops} $chains {
    spm_scan_connect $index $flops
  }
  spm_scan_check $::env(RESULTS_DIR)/scan_chains.tsv
}

# Nearest-neighbour order of units {x y members}, from a start point
proc spm_scan_nearest { units x y } {
  set ordered {}
  while { [llength $units] > 0 } {
    set best 0
    set best_distance ""
    set index 0
    foreach unit $units {
      set distance [expr { abs([lindex $unit 0] - $x) + abs([lindex $unit 1] - $y) }]
      if { $best_distance == "" || $distance < $best_distance } {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set unit [lindex $units $best]
    set units [lreplace $units $best $best]
    lappend ordered $unit
    lassign $unit x y
  }
  return $ordered
}

# Order one segment of a chain leaf group by leaf group, nearest first
proc spm_scan_by_leaf { units x y } {
  set groups [dict create]
  foreach unit $units {
    set first [lindex $unit 2 0]
    dict lappend groups [[[$first findITerm CLK] getNet] getName] $unit
  }
  set centres {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach unit $members {
      set sum_x [expr { $sum_x + [lindex $unit 0] }]
      set sum_y [expr { $sum_y + [lindex $unit 1] }]
    }
    lappend centres [list [expr { $sum_x / [llength $members] }] [expr { $sum_y / [llength $members] }] $net]
  }
  set ordered {}
  foreach centre [spm_scan_nearest $centres $x $y] {
    set members [spm_scan_nearest [dict get $groups [lindex $centre 2]] $x $y]
    lappend ordered {*}$members
    lassign [lindex $members end] x y
  }
  return $ordered
}

# Reorder each chain after the clock tree, keeping its flops, its ports and its falling-edge
# flops first. Flops that share a leaf clock net follow each other, so most shift steps see
# no skew and need no hold buffer.
proc spm_scan_reorder { } {
  set block [ord::get_db_block]
  lassign [spm_scan_trace] chains faults
  if { [llength $faults] > 0 } {
    utl::error FLW 986 "Scan chains are broken before reordering: [lindex $faults 0]"
  }
  foreach chain $chains {
    lassign $chain index clock steps
    set falling {}
    set rising {}
    set previous ""
    foreach entry $steps {
      set inst [$block findInst [lindex $entry 0]]
      # A synchronizer's second stage stays behind its first stage.
      if { $previous != "" && [spm_scan_first_stage $previous] } {
        set unit [lindex $rising end]
        lset rising end [list {*}[lrange $unit 0 1] [list {*}[lindex $unit 2] $inst]]
      } else {
        set unit [list {*}[spm_scan_center $inst] [list $inst]]
        if { [lindex $entry 1] == "fall" } {
          lappend falling $unit
        } else {
          lappend rising $unit
        }
      }
      set previous $inst
    }
    set port_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
    set x [$port_box xMin]
    set y [$port_box yMin]
    set units [spm_scan_by_leaf $falling $x $y]
    if { [llength $units] > 0 } {
      lassign [lindex $units end] x y
    }
    lappend units {*}[spm_scan_by_leaf $rising $x $y]
    set flops {}
    foreach unit $units {
      lappend flops {*}[lindex $unit 2]
    }
    spm_scan_connect $index $flops
  }
}

# Scan enable tree
# scan_en reaches every scan flop and clock gate, about 13,000 pins. Both sign-off
# modes hold it constant, so repair never buffers it. A tree of buffers in
# clusters of at most 24 loads, built by location, keeps slew and capacitance in
# range; repair_design took over 20 minutes on the bare net after global routing.
# The tree is built in the database, since insert_buffer stopped on the
# estimator's state after the chains were stitched (EST-0104).
proc spm_scan_enable_tree { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_en] getNet]
  set cells { BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L }
  set cluster 24
  set level 0
  set total 0
  while { 1 } {
    set units {}
    foreach iterm [$net getITerms] {
      if { [$iterm getIoType] != "INPUT" } {
        continue
      }
      set box [$iterm getBBox]
      lappend units [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] 1 $iterm]
    }
    set loads [llength $units]
    if { $loads <= 1 } {
      break
    }
    set groups [spm_scan_bisect $units [expr { ($loads + $cluster - 1) / $cluster }]]
    set master [$db findMaster [lindex $cells [expr { min($level, [llength $cells] - 1) }]]]
    incr level
    set index 0
    foreach group $groups {
      set x [expr { [tcl::mathop::+ 0 {*}[lmap unit $group { lindex $unit 0 }]] / [llength $group] }]
      set y [expr { [tcl::mathop::+ 0 {*}[lmap unit $group { lindex $unit 1 }]] / [llength $group] }]
      set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$index"]
      set output [odb::dbNet_create $block "scan_enable_${level}_$index"]
      foreach unit $group {
        set iterm [lindex $unit 3]
        $iterm disconnect
        $iterm connect $output
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr index
    }
    utl::info FLW 987 "scan_en level $level: [llength $groups] [$master getName] for $loads loads"
    incr total [llength $groups]
    if { [llength $groups] == 1 } {
      break
    }
  }
  utl::info FLW 988 "scan_en tree: $total buffers"
}
