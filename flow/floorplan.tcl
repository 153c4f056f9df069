# Scan swap and core outline

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_swap.tcl]
source [file join $flow_dir macro_grid.tcl]

proc spm_outline { } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set square [expr { double($micron) * $micron }]

  # Cell and macro area of the scan netlist
  set cell_area 0.0
  set macro_area 0.0
  set cell_count 0
  set macro_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [$master getWidth] * [$master getHeight] / $square }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
      incr macro_count
    } else {
      set cell_area [expr { $cell_area + $area }]
      incr cell_count
    }
  }

  # Site, row and tap sizes from the libraries
  set site "NULL"
  foreach lib [[ord::get_db] getLibs] {
    if { $site == "NULL" } {
      set site [$lib findSite $::env(PLACE_SITE)]
    }
  }
  set site_width [expr { [$site getWidth] / double($micron) }]
  set row_height [expr { [$site getHeight] / double($micron) }]
  set tap [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
  set tap_area [expr { [$tap getWidth] * [$tap getHeight] / $square }]

  # Solve for the core with its taps
  # Each row carries an end cap at both ends of its four segments (west strip,
  # two channels, spine), and the 25 um checkerboard adds about one tap per
  # 100 um of row, so the tap area follows the outline.
  # The aspect applies to the die, which integration places, so the core is
  # taller by one margin: (h + 2m) = a (w + 2m) and w h = A give
  # a w^2 + (2a - 2) m w - A = 0.
  set utilization $::env(SPM_UTILIZATION)
  set aspect $::env(SPM_ASPECT)
  set margin $::env(SPM_CORE_MARGIN)
  set tap_total 0.0
  for { set pass 0 } { $pass < 4 } { incr pass } {
    set core_area [expr { ($cell_area + $tap_total + $macro_area) / $utilization }]
    set linear [expr { 2 * ($aspect - 1) * $margin }]
    set width [expr { (-$linear + sqrt($linear * $linear + 4 * $aspect * $core_area)) / (2 * $aspect) }]
    set height [expr { $aspect * ($width + 2 * $margin) - 2 * $margin }]
    set rows [expr { floor($height / $row_height) }]
    set taps_per_row [expr { 2 * 4 + $width / 100.0 }]
    set tap_total [expr { $rows * $taps_per_row * $tap_area }]
  }

  # Smallest outline that holds the plan's macro arrangement
  # The top bank row sits on a grid of whole rows and M4 tracks, as macros.tcl places it.
  set bank [[ord::get_db] findMaster fakeram_256x64]
  set bank_width [expr { [$bank getWidth] / double($micron) }]
  set bank_height [expr { [$bank getHeight] / double($micron) }]
  set row_dbu [$site getHeight]
  set track_dbu [[[[ord::get_db] getTech] findLayer M4] getPitch]
  set step_dbu $row_dbu
  while { $step_dbu % $track_dbu != 0 } {
    incr step_dbu $row_dbu
  }
  set step [expr { $step_dbu / double($micron) }]
  set track [expr { $track_dbu / double($micron) }]
  set bank_gap [expr { [spm_stack_gap $bank $bank M4] / double($micron) }]
  set bank_pitch [expr { ceil(($bank_height + $bank_gap) / $track - 1e-9) * $track }]
  set width_needed [expr { $::env(SPM_WEST_STRIP) + 4 * $bank_width + 3 * 24.0 }]
  set height_needed [expr { 3 * $bank_pitch + $bank_height + $step + $::env(SPM_SOUTH_BAND) }]
  set scale [expr { max(1.0, $width_needed / $width, $height_needed / $height) }]
  if { $scale > 1.0 } {
    utl::warn FLW 930 [format "The outline at %.0f%% cannot hold the macro arrangement, so it grows by %.1f%%." \
      [expr { 100 * $utilization }] [expr { 100 * ($scale - 1) }]]
    set width [expr { $width * $scale }]
    set height [expr { $height * $scale }]
  }

  # Snap to the site and row grid
  set width [expr { ceil($width / $site_width - 1e-9) * $site_width }]
  set height [expr { ceil($height / $row_height - 1e-9) * $row_height }]
  set die_width [expr { $width + 2 * $margin }]
  set die_height [expr { $height + 2 * $margin }]
  set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
  set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr { $margin + $width }] [expr { $margin + $height }]]

  puts ""
  puts "Core outline from the scan netlist"
  puts [format "  %-34s %10d" "standard cells" $cell_count]
  puts [format "  %-34s %10.1f um2" "standard cell area" $cell_area]
  puts [format "  %-34s %10.1f um2" "tap and end cap area (estimate)" $tap_total]
  puts [format "  %-34s %10.1f um2 (%d macros)" "macro area" $macro_area $macro_count]
  puts [format "  %-34s %10.2f" "utilization target" $utilization]
  puts [format "  %-34s %10.3f x %.3f um" "core, width x height" $width $height]
  puts [format "  %-34s %10.3f x %.3f um" "die" $die_width $die_height]
  puts [format "  %-34s %10.4f" "die height to width" [expr { $die_height / $die_width }]]
  puts [format "  %-34s %10.1f um2" "die area" [expr { $die_width * $die_height }]]
  puts [format "  %-34s %10.1f %%" "utilization of the core" \
    [expr { 100 * ($cell_area + $tap_total + $macro_area) / ($width * $height) }]]
  puts ""
  utl::metric_float "spm__floorplan__core_width" $width
  utl::metric_float "spm__floorplan__core_height" $height
}

spm_outline
