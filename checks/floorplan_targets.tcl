# Floorplan and scan targets

set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root checks load.tcl]
set platform $check_platform
source [file join $root flow rules.tcl]

# Targets of the specification
set target_utilization 52.0
set utilization_tolerance 1.0
set target_aspect 1.5
set aspect_tolerance 0.005
set target_chains 9
set top_signal_layer M7

set misses 0
proc item {name passed text} {
  global misses
  if {$passed} {
    puts [format "floorplan: %-12s pass  %s" $name $text]
  } else {
    puts [format "floorplan: %-12s MISS  %s" $name $text]
    incr misses
  }
}

# First few entries of a list, for a printed item
proc first {entries} {
  if {![llength $entries]} {
    return ""
  }
  return ": [join [lrange $entries 0 4] {, }]"
}

# Flow settings, from the environment, the flow's config.mk or the platform's default
proc setting {name} {
  global root platform
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  foreach file [list [file join $root flow config.mk] [file join $platform config.mk]] {
    set stream [open $file]
    set text [read $stream]
    close $stream
    if {[regexp -line "^\\s*(?:export\\s+)?$name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
      return $value
    }
  }
  error "floorplan: no setting $name in the flow or the platform"
}

# Read the database and the Liberty
check_load_database $::env(DATABASE)
# Liberty tells buffers and inverters on the chains from logic
check_load_liberty SS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
proc um {dbu} {
  global micron
  return [format %.3f [expr {double($dbu) / $micron}]]
}

# Flow settings against the targets
set utilization_setting [setting SPM_UTILIZATION]
set aspect_setting [setting SPM_ASPECT]
item settings [expr {abs(100 * $utilization_setting - $target_utilization) < 1e-6 && abs($aspect_setting - $target_aspect) < 1e-6}] \
  "SPM_UTILIZATION $utilization_setting, SPM_ASPECT $aspect_setting"

# Utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
    if {[$inst isPlaced] && [$master getType] eq "CORE"} {
      incr placed
    }
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
item utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "%.2f %% of the core (target %.0f %% within %.1f), cells and taps %.1f um2, macros %.1f um2, core %.1f um2" \
    $utilization $target_utilization $utilization_tolerance [expr {$cell_area / $micron / $micron}] \
    [expr {$macro_area / $micron / $micron}] [expr {$core_area / $micron / $micron}]]

# Outline of the die, height to width
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
item outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
  [format "die %s x %s um, %.1f um2, height to width %.4f (target %.1f within %.1f %%), core %s x %s um" \
    [um [$die dx]] [um [$die dy]] [expr {double([$die dx]) * [$die dy] / $micron / $micron}] $aspect $target_aspect \
    [expr {100 * $aspect_tolerance}] [um [$core dx]] [um [$core dy]]]

# Macro keep-outs: no row and no cell within the halo
set halo_x [expr {round([setting MACRO_ROWS_HALO_X] * $micron)}]
set halo_y [expr {round([setting MACRO_ROWS_HALO_Y] * $micron)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set intrusions {}
foreach macro $macros {
  set box [$macro getBBox]
  set xlo [expr {[$box xMin] - $halo_x}]
  set ylo [expr {[$box yMin] - $halo_y}]
  set xhi [expr {[$box xMax] + $halo_x}]
  set yhi [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $xhi && [$row_box xMax] > $xlo && [$row_box yMin] < $yhi && [$row_box yMax] > $ylo} {
      lappend intrusions "row [$row getName] near [$macro getName]"
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set cell_box [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell_box xMin] < [$box xMax] + $halo_x && [$cell_box xMax] > [$box xMin] - $halo_x &&
        [$cell_box yMin] < [$box yMax] + $halo_y && [$cell_box yMax] > [$box yMin] - $halo_y} {
      lappend intrusions "[$inst getName] near [$macro getName]"
    }
  }
}
item keep-outs [expr {[llength $macros] == 20 && [llength $intrusions] == 0}] \
  "[llength $macros] macros, halo [um $halo_x] x [um $halo_y] um, [llength $intrusions] rows or cells inside[first $intrusions]"

# Pin sides and the west order
set west {}
set stream [open [file join $root flow west_pins.txt]]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend west "$bus\[$bit\]"
    }
  } else {
    lappend west $line
  }
}
close $stream
set die [$block getDieArea]
set west_count 0
set south_count 0
set stray {}
set west_y {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend stray "$name unplaced"
  } elseif {$name in $west} {
    if {[$box xMin] == [$die xMin]} {
      incr west_count
      dict set west_y $name [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lappend stray "$name off the west edge"
    }
  } elseif {[$box yMin] == [$die yMin]} {
    incr south_count
  } else {
    lappend stray "$name off the south edge"
  }
}
set out_of_order 0
set previous ""
foreach name $west {
  if {![dict exists $west_y $name]} continue
  if {$previous ne "" && [dict get $west_y $name] >= [dict get $west_y $previous]} {
    incr out_of_order
  }
  set previous $name
}
item pins [expr {[llength $stray] == 0 && $west_count == [llength $west] && $out_of_order == 0}] \
  "$west_count of [llength $west] listed pins on the west edge, $out_of_order out of order,\
  $south_count on the south edge, [llength $stray] misplaced[first $stray]"

# Macro orientations
set problems {}
set banks {}
foreach macro $macros {
  set orient [$macro getOrient]
  set master [[$macro getMaster] getName]
  if {$master eq "fakeram_256x128" && $orient ni {R0 MY}} {
    lappend problems "[$macro getName] template store $orient"
  }
  if {[string match *line_banks* [$macro getName]]} {
    lappend banks [list [[$macro getBBox] xMin] $orient [$macro getName]]
  }
}
set columns [dict create]
foreach bank $banks {
  dict lappend columns [lindex $bank 0] [lindex $bank 1]
}
set column_x [lsort -integer [dict keys $columns]]
set pairs {}
if {[llength $banks] != 16 || [llength $column_x] != 4} {
  lappend problems "[llength $banks] line banks in [llength $column_x] columns, not 16 in 4"
} else {
  foreach {left right} $column_x {
    set left_orients [lsort -unique [dict get $columns $left]]
    set right_orients [lsort -unique [dict get $columns $right]]
    lappend pairs "$left_orients|$right_orients"
    # Pins on the macros' west edge at R0 face east when mirrored
    if {!(($left_orients eq "MY" && $right_orients eq "R0") || ($left_orients eq "R180" && $right_orients eq "MX"))} {
      lappend problems "banks at [um $left] and [um $right] um are $left_orients and $right_orients, not a facing pair"
    }
  }
}
item orientation [expr {[llength $problems] == 0}] \
  "bank column pairs [join $pairs {, }][first $problems]"

# Scan flops in place of plain ones, except the reset synchronizers
set plain {}
set scan {}
set synchronizers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [spm_rules_kind $master] ne "flop"} continue
  if {[$master findMTerm SI] ne "NULL"} {
    lappend scan $inst
  } elseif {[regexp {(first|second)_stage_n} [$inst getName]]} {
    lappend synchronizers $inst
  } else {
    lappend plain $inst
  }
}
item scan [expr {[llength $plain] == 0 && [llength $scan] > 0 && [llength $synchronizers] == 4}] \
  "[llength $scan] scan flops, [llength $synchronizers] reset synchronizer flops kept plain,\
  [llength $plain] other plain flops[first [lmap inst $plain {$inst getName}]]"

# Chains, once stitched
# Before stitching no scan input reaches an SI pin.
proc next_scan_loads {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth > 0 && [spm_rules_kind [$inst getMaster]] in {buffer inverter}} {
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_loads [$output getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  return $found
}
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [$bterm getNet] ne "NULL" &&
      [llength [next_scan_loads [$bterm getNet] 4]]} {
    set stitched 1
  }
}
if {!$stitched && $placed == 0} {
  item chains 1 "not stitched yet, cells not placed"
} elseif {!$stitched} {
  item chains 0 "cells are placed but no chain is stitched"
} else {
  set visited [dict create]
  set chains {}
  set faults {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set length 0
    set loads [next_scan_loads [$bterm getNet] 4]
    set last ""
    set end ""
    while {[llength $loads] == 1 && [lindex $loads 0 0] eq "flop"} {
      set inst [lindex $loads 0 1]
      if {[dict exists $visited [$inst getName]]} {
        lappend faults "[$inst getName] on two chains"
        break
      }
      dict set visited [$inst getName] 1
      incr length
      set last $inst
      set loads [next_scan_loads [[$inst findITerm QN] getNet] 4]
    }
    if {[llength $loads] == 1 && [lindex $loads 0 0] eq "port"} {
      set end [lindex $loads 0 1]
    } else {
      lappend faults "[$bterm getName] leads to [llength $loads] scan loads after $length flops"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend faults "[$bterm getName] ends on synchronizer stage [$last getName]"
    }
    lappend chains "[$bterm getName]->$end:$length"
  }
  set off_chain [expr {[llength $scan] - [dict size $visited]}]
  item chains [expr {[llength $chains] == $target_chains && $off_chain == 0 && [llength $faults] == 0}] \
    "[llength $chains] chains (target $target_chains) [join $chains { }], $off_chain scan flops on none[first $faults]"
}

# Routing layers: signals on M1 to M7, M8 and M9 for power only
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_setting [setting MAX_ROUTING_LAYER]
set max_level [[$tech findLayer $max_setting] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach box [spm_rules_wire_boxes $net] {
    if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
      lappend high "net [$net getName] on [lindex $box 0]"
      break
    }
  }
}
set database_level [$block getMaxRoutingLayer]
item layers [expr {$max_level <= $top_level && $database_level <= $top_level && [llength $high] == 0}] \
  "MAX_ROUTING_LAYER $max_setting, database top routing level $database_level (M7 is $top_level),\
  [llength $high] signal shapes above $top_signal_layer[first $high]"

if {$misses} {
  puts "floorplan: $misses targets missed"
  exit 1
}
puts "floorplan: every target met"
exit 0
