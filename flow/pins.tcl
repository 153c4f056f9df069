# Pin placement

# West edge list, one name or bus range a line, north to south
proc spm_west_pins { file_name } {
  set stream [open $file_name r]
  set names {}
  while { [gets $stream line] >= 0 } {
    set line [string trim $line]
    if { $line == "" || [string index $line 0] == "#" } {
      continue
    }
    if { [regexp {^([A-Za-z_][A-Za-z0-9_]*)\[([0-9]+):([0-9]+)\]$} $line -> bus first last] } {
      set step [expr { $last >= $first ? 1 : -1 }]
      for { set bit $first } { $bit != $last + $step } { incr bit $step } {
        lappend names "$bus\[$bit\]"
      }
    } elseif { [regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])?$} $line] } {
      lappend names $line
    } else {
      close $stream
      utl::error FLW 960 "Cannot read line '$line' of $file_name."
    }
  }
  close $stream
  return $names
}

# Pin size on a layer: minimum width, and long enough for the minimum area
proc spm_pin_size { layer } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr { [$layer getWidth] / double($micron) }]
  set length [expr { max(0.2, [$layer getArea] / $width) }]
  return [list $width $length]
}

# Evenly spaced picks from a sorted list of free track coordinates
proc spm_spread { tracks count } {
  set picks {}
  set available [llength $tracks]
  if { $available < $count } {
    utl::error FLW 961 "Only $available free tracks for $count pins."
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend picks [lindex $tracks [expr { int(($index + 0.5) * $available / $count) }]]
  }
  return $picks
}

proc spm_place_pins { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set to_um [expr { 1.0 / $micron }]

  # Sort the ports to their edges
  set west [spm_west_pins $::env(SPM_WEST_PINS)]
  set south {}
  set unplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND" } {
      continue
    }
    if { [lsearch -exact $west $name] >= 0 } {
      continue
    }
    if { [regexp {^(apb_|pclk$|presetn$|scan_)} $name] } {
      lappend south $name
    } else {
      lappend unplaced $name
    }
  }
  foreach name $west {
    if { [$block findBTerm $name] == "NULL" } {
      utl::error FLW 962 "West pin $name is not a port of the design."
    }
  }
  if { [llength [lsort -unique $west]] != [llength $west] } {
    utl::error FLW 963 "The west pin list names a pin twice."
  }
  if { [llength $unplaced] > 0 } {
    utl::error FLW 964 "Ports with no edge: [join $unplaced {, }]"
  }

  # West edge on M4, spread over the core's height, north first
  set west_layer [$tech findLayer M4]
  lassign [spm_pin_size $west_layer] west_width west_length
  set west_tracks {}
  foreach y [[$block findTrackGrid $west_layer] getGridY] {
    if { $y > [$core yMin] && $y < [$core yMax] } {
      lappend west_tracks $y
    }
  }
  set west_tracks [lreverse $west_tracks]
  foreach name $west y [spm_spread $west_tracks [llength $west]] {
    place_pin -pin_name $name -layer M4 -location [list [expr { [$die xMin] * $to_um + $west_length / 2 }] [expr { $y * $to_um }]] \
      -pin_size [list $west_length $west_width] -force_to_die_boundary
  }

  # South edge on M5, clear of the straps and of macros that stand on the edge
  set south_layer [$tech findLayer M5]
  lassign [spm_pin_size $south_layer] south_width south_length
  set keep_clear [expr { [$south_layer getSpacing] + [$south_layer getWidth] / 2 }]
  set blocked {}
  foreach net [$block getNets] {
    if { [$net getSigType] != "POWER" && [$net getSigType] != "GROUND" } {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [$box getTechLayer] == $south_layer } {
          lappend blocked [list [expr { [$box xMin] - $keep_clear }] [expr { [$box xMax] + $keep_clear }]]
        }
      }
    }
  }
  set halo [expr { int($::env(MACRO_ROWS_HALO_X) * $micron) }]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if { [[$inst getMaster] getType] == "BLOCK" && [$box yMin] - [$core yMin] < $halo } {
      lappend blocked [list [expr { [$box xMin] - $halo }] [expr { [$box xMax] + $halo }]]
    }
  }
  set south_tracks {}
  foreach x [[$block findTrackGrid $south_layer] getGridX] {
    if { $x <= [$core xMin] || $x >= [$core xMax] } {
      continue
    }
    set free 1
    foreach span $blocked {
      if { $x > [lindex $span 0] && $x < [lindex $span 1] } {
        set free 0
        break
      }
    }
    if { $free } {
      lappend south_tracks $x
    }
  }
  # Bus bits in index order along the edge
  set south [lsort -dictionary $south]
  foreach name $south x [spm_spread $south_tracks [llength $south]] {
    place_pin -pin_name $name -layer M5 -location [list [expr { $x * $to_um }] [expr { [$die yMin] * $to_um + $south_length / 2 }]] \
      -pin_size [list $south_width $south_length] -force_to_die_boundary
  }

  utl::info FLW 965 [format "Placed %d pins on the west edge (M4) and %d on the south edge (M5, %d free tracks)." \
    [llength $west] [llength $south] [llength $south_tracks]]
}

spm_place_pins
