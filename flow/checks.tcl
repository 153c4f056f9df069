# Flow checks

# Read an SDC and fail on any warning
# A name that matches nothing only warns, and the timer drops it when it writes
# the SDC again, so this check reads the file as written.
proc spm_check_sdc_reads { sdc } {
  puts "Reading $sdc"
  utl::redirectStringBegin
  set read_failed [catch { read_sdc $sdc } read_error]
  set read_log [utl::redirectStringEnd]
  puts $read_log
  if { $read_failed } {
    utl::error FLW 901 "SDC does not read: $read_error"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $read_log]
  if { $warnings > 0 } {
    utl::error FLW 902 "SDC reads with $warnings warnings, such as a name that matches nothing."
  }
  puts "SDC reads cleanly"
}

# Fail on unconstrained endpoints and other setup problems
proc spm_check_setup { } {
  # check_setup returns 1 when it finds nothing
  utl::redirectStringBegin
  set clean [check_setup -verbose]
  set setup_log [utl::redirectStringEnd]
  puts $setup_log
  if { !$clean } {
    utl::error FLW 903 "check_setup reports problems."
  }
  puts "check_setup is clean"
}

# Fail on a macro off the grid, outside the core, lying down or overlapping
proc spm_check_macros { } {
  set block [ord::get_db_block]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set problems {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if { [lsearch -exact {FIRM LOCKED FIXED COVER PLACED} [$inst getPlacementStatus]] < 0 } {
      lappend problems "$name is not placed"
      continue
    }
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      lappend problems "$name lies outside the core"
    }
    if { [$box xMin] % $grid != 0 || [$box yMin] % $grid != 0 } {
      lappend problems "$name is off the manufacturing grid"
    }
    if { [lsearch -exact {R0 MY MX R180} [$inst getOrient]] < 0 } {
      lappend problems "$name lies down ([$inst getOrient]), which turns its supply stripes along the M5 straps"
    }
  }
  for { set i 0 } { $i < [llength $macros] } { incr i } {
    set a [[lindex $macros $i] getBBox]
    for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
      set b [[lindex $macros $j] getBBox]
      if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
        lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if { [llength $macros] == 0 } {
    lappend problems "no macros found"
  }
  foreach problem $problems {
    puts "  illegal macro: $problem"
  }
  if { [llength $problems] > 0 } {
    utl::error FLW 904 "[llength $problems] macro placement problems."
  }
  puts "[llength $macros] macros are legal"
}

# Fail on a supply pin that reaches no grid
# Before legalization the cells sit off the rails, so only the grid, the
# macros and the taps are checked then (unplaced_cells 1).
proc spm_check_supplies { { unplaced_cells 0 } } {
  set block [ord::get_db_block]
  set open_pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL" } {
        if { $open_pins < 5 } {
          puts "  unconnected supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open_pins
      }
    }
  }
  if { $open_pins > 0 } {
    utl::error FLW 905 "$open_pins supply pins are on no net."
  }
  set supplies 0
  foreach net [$block getNets] {
    if { [$net getSigType] == "POWER" || [$net getSigType] == "GROUND" } {
      incr supplies
      set scope {}
      if { $unplaced_cells } {
        set scope -floorplanning
      }
      if { [catch { check_power_grid -net [$net getName] {*}$scope } message] } {
        utl::error FLW 906 "Supply net [$net getName] fails check_power_grid: $message"
      }
    }
  }
  if { $supplies < 2 } {
    utl::error FLW 907 "Found $supplies supply nets, expected power and ground."
  }
  puts "Every supply pin reaches the grid"
}

# Fail on any metal of the block on a reserved track
proc spm_check_reserved_tracks { } {
  lassign [spm_rules_check_tracks] checked violations
  if { $violations > 0 } {
    utl::error FLW 908 "$violations shapes of $checked on M6 and M7 lie on reserved tracks."
  }
  puts "$checked shapes on M6 and M7 keep clear of the reserved tracks"
}

# Worst and total setup slack and worst hold slack at each corner
proc spm_report_slack { } {
  estimate_parasitics -placement
  foreach corner [sta::scenes] {
    puts [format "Corner %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner]]
  }
}

# Fail on a row segment without a tap
proc spm_check_row_taps { } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set taps [dict create]
  set tap_area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] == "CORE_WELLTAP" } {
      set box [$inst getBBox]
      dict lappend taps [$box yMin] [$box xMin]
      incr tap_area [expr { [$master getWidth] * [$master getHeight] }]
    }
  }
  set rows 0
  set shortest ""
  set bare 0
  foreach row [$block getRows] {
    incr rows
    set box [$row getBBox]
    set length [expr { [$box xMax] - [$box xMin] }]
    if { $shortest == "" || $length < $shortest } {
      set shortest $length
    }
    set found 0
    if { [dict exists $taps [$box yMin]] } {
      foreach x [dict get $taps [$box yMin]] {
        if { $x >= [$box xMin] && $x < [$box xMax] } {
          set found 1
          break
        }
      }
    }
    if { !$found } {
      incr bare
    }
  }
  utl::info FLW 950 [format "%d row segments, shortest %.2f um, %d taps and end caps of %.1f um2." \
    $rows [expr { $shortest / double($micron) }] [llength [join [dict values $taps]]] \
    [expr { $tap_area / double($micron * $micron) }]]
  if { $bare > 0 } {
    utl::error FLW 951 "$bare row segments hold no tap."
  }
}
