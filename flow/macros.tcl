# Macro placement

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir hierarchy.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir macro_grid.tcl]

proc spm_place { inst x y orient } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] \
    -location [list [expr { $x / double($micron) }] [expr { $y / double($micron) }]] \
    -orientation $orient
  set box [$inst getBBox]
  if { [$box xMin] != $x || [$box yMin] != $y } {
    utl::warn FLW 940 "[$inst getName] moved from ($x, $y) to ([$box xMin], [$box yMin]) on placement."
  }
}

proc spm_place_macros { } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [$core xMin]
  set core_bottom [$core yMin]
  set core_right [$core xMax]
  set core_top [$core yMax]

  # Find the macros by master and RTL instance
  set banks [dict create]
  set command_list {}
  set templates {}
  set result_log {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if { $master == "fakeram_256x64" && [spm_enclosing $name spm_line_banks] != "" } {
      set banks_path [spm_enclosing $name spm_line_banks]
      set wrapper [spm_enclosing $name spm_sram_256x64]
      set local [string range $wrapper [expr { [string length $banks_path] + 1 }] end]
      if { ![regexp {\[([0-9]+)\]} $local -> index] && ![regexp {([0-9]+)} $local -> index] } {
        utl::error FLW 941 "No bank index in $name."
      }
      if { [dict exists $banks $index] } {
        utl::error FLW 942 "Two line banks claim index $index."
      }
      dict set banks $index $inst
    } elseif { $master == "fakeram_256x64" && [spm_enclosing $name spm_sequencer] != "" } {
      lappend command_list $inst
    } elseif { $master == "fakeram_256x128" && [spm_enclosing $name spm_template_store] != "" } {
      lappend templates $inst
    } elseif { $master == "fakeram7_256x32" && [spm_enclosing $name spm_result] != "" } {
      lappend result_log $inst
    } else {
      utl::error FLW 943 "Macro $name ($master) belongs to no planned memory."
    }
  }
  if { [lsort -integer [dict keys $banks]] != [list 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15] } {
    utl::error FLW 944 "Expected line banks 0 to 15, found [lsort -integer [dict keys $banks]]."
  }
  if { [llength $command_list] != 1 || [llength $templates] != 2 || [llength $result_log] != 1 } {
    utl::error FLW 945 "Expected one command list, two template macros and one result log, found\
      [llength $command_list], [llength $templates] and [llength $result_log]."
  }

  # Grids
  # Macro origins sit on the site grid across and, upward, on a grid that is a
  # whole number of rows and of M4 tracks, so every macro pin lies on an M4 track.
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set m4_grid [$block findTrackGrid [$tech findLayer M4]]
  set m4_tracks [$m4_grid getGridY]
  set m4_pitch [expr { [lindex $m4_tracks 1] - [lindex $m4_tracks 0] }]
  set vertical_step [expr { $row_height * $m4_pitch / [spm_gcd $row_height $m4_pitch] }]

  set bank_master [[dict get $banks 0] getMaster]
  set bank_width [$bank_master getWidth]
  set bank_height [$bank_master getHeight]
  # Banks of a column stand a whole number of M4 tracks apart, so every bank's
  # pins stay on track when the top bank's are, with the gap that their pins need.
  set bank_gap [spm_stack_gap $bank_master $bank_master M4]
  set bank_pitch [expr { int(ceil(double($bank_height + $bank_gap) / $m4_pitch)) * $m4_pitch }]

  # Columns: west strip, then two facing pairs around the spine
  set west_strip [expr { int($::env(SPM_WEST_STRIP) * $micron) }]
  set gap [expr { ($core_right - $core_left - $west_strip - 4 * $bank_width) / 3 }]
  set columns {}
  set x [spm_snap [expr { $core_left + $west_strip }] $core_left $site_width up]
  lappend columns $x
  for { set column 1 } { $column < 3 } { incr column } {
    set x [spm_snap [expr { $x + $bank_width + $gap }] $core_left $site_width down]
    lappend columns $x
  }
  lappend columns [spm_snap [expr { $core_right - $bank_width }] $core_left $site_width down]
  set orients {MY R0 MY R0}

  # Line banks, four rows from the north edge
  # Bank j sits at column j / 4 and row j % 4, so each channel holds the slices
  # of eight banks and the first tree levels stay inside one channel.
  set top_row [spm_snap [expr { $core_top - $bank_height }] $core_bottom $vertical_step down]
  for { set index 0 } { $index < 16 } { incr index } {
    set column [expr { $index / 4 }]
    set row [expr { $index % 4 }]
    set y [expr { $top_row - $row * $bank_pitch }]
    spm_place [dict get $banks $index] [lindex $columns $column] $y [lindex $orients $column]
  }
  set band_top [expr { $top_row - 3 * $bank_pitch }]
  set south_band [expr { ($band_top - $core_bottom) / double($micron) }]
  if { $south_band < $::env(SPM_SOUTH_BAND) } {
    utl::error FLW 946 [format "South band is %.1f um, below %.1f um." $south_band $::env(SPM_SOUTH_BAND)]
  }

  # Result log and command list at the west, pins east toward the sequencer
  set log [lindex $result_log 0]
  spm_place $log [lindex $columns 0] $core_bottom MY
  set list_gap [spm_stack_gap [$log getMaster] [[lindex $command_list 0] getMaster] M4]
  set list_y [spm_snap [expr { $core_bottom + [[$log getMaster] getHeight] + $list_gap }] $core_bottom $vertical_step up]
  spm_place [lindex $command_list 0] [lindex $columns 0] $list_y MY

  # Template store under the east pair, standing, pins west toward the sequencer
  set templates [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $templates]
  spm_place [lindex $templates 0] [lindex $columns 2] $core_bottom R0
  spm_place [lindex $templates 1] [lindex $columns 3] $core_bottom R0

  foreach inst [concat [dict values $banks] $command_list $templates $result_log] {
    $inst setPlacementStatus FIRM
  }

  # Release tie cells that were placed beside the macros' old positions
  # The floorplan's tie fanout repair places a tie cell next to each load,
  # and a macro's tied pins were still at the die's origin then.
  set released 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" && [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus NONE
      incr released
    }
  }
  if { $released > 0 } {
    utl::info FLW 947 "Released $released cells placed before the macros."
  }

  # Report
  set to_um [expr { 1.0 / $micron }]
  puts ""
  puts "Macro placement"
  puts [format "  %-10s %8s %8s %10s %8s" column x_um width gap_east orient]
  for { set column 0 } { $column < 4 } { incr column } {
    set left [lindex $columns $column]
    if { $column < 3 } {
      set channel [expr { ([lindex $columns [expr { $column + 1 }]] - $left - $bank_width) * $to_um }]
    } else {
      set channel [expr { ($core_right - $left - $bank_width) * $to_um }]
    }
    puts [format "  %-10d %8.3f %8.3f %10.3f %8s" $column [expr { $left * $to_um }] \
      [expr { $bank_width * $to_um }] $channel [lindex $orients $column]]
  }
  puts [format "  west strip %.3f um, bank pitch %.3f um with a gap of %.3f um, south band %.3f um" \
    [expr { ([lindex $columns 0] - $core_left) * $to_um }] [expr { $bank_pitch * $to_um }] \
    [expr { ($bank_pitch - $bank_height) * $to_um }] $south_band]
  foreach inst [concat [dict values $banks] $command_list $templates $result_log] {
    set box [$inst getBBox]
    puts [format "  %-50s %-16s %4s (%8.3f, %8.3f)" [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] [expr { [$box xMin] * $to_um }] [expr { [$box yMin] * $to_um }]]
  }
  puts ""
}

spm_place_macros
spm_check_macros
