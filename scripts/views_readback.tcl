# Hand-off views read-back

# The timing parts need a session each, with one corner loaded, so without
# CORNER the script runs itself for every corner and PART.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set views [file normalize $::env(VIEWS)]
set readback [file normalize [expr {[info exists ::env(READBACK)] ? $::env(READBACK) : "${views}_readback"}]]
file mkdir $readback

source [file join $root checks load.tcl]
source [file join $root flow rules.tcl]

# Ports read at each corner, by interface
set interfaces {
  pixel   {inputs {pix_frame_start pix_line_start pix_valid pix_data[0] pix_data[95]} outputs {}}
  command {inputs {cmd_valid cmd_data[0] cmd_data[63]} outputs {cmd_ready}}
  result  {inputs {res_ready} outputs {res_valid res_data[0] res_data[62]}}
  apb     {inputs {apb_psel apb_penable apb_paddr[2] apb_pwdata[31]} outputs {apb_pready apb_pslverr apb_prdata[0] apb_prdata[31]}}
}
set clocks {clk_core pclk}

proc readback_note {text} {
  puts "readback: $text"
}

proc readback_microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Clock of a port's interface
proc readback_clock {port} {
  if {[string match apb_* $port]} {
    return pclk
  }
  return clk_core
}

# Worst path from or to a port, as {arrival at the port, slack} in ps
# The next search frees a path end, so each one is read before it.
proc readback_path {port side direction} {
  if {$direction eq "input"} {
    set ends [find_timing_paths -from [get_ports $port] -path_delay $side -sort_by_slack]
  } else {
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side -sort_by_slack]
  }
  if {![llength $ends]} {
    error "readback: no $side path [expr {$direction eq "input" ? "from" : "to"}] $port"
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  set point [expr {$direction eq "input" ? [lindex $points 0] : [lindex $points end]}]
  if {[get_full_name [get_property $point pin]] ne $port} {
    error "readback: the $side path of $port does not start or end at the port"
  }
  return [list [get_property $point arrival] [get_property $end slack]]
}

# Port figures of the session's timing, one line each: port figure ps
# Setup and hold count from the clock edge at the clock pin, as the view's
# constraint arcs do, and clock-to-output is the arrival at the output pin.
proc readback_port_figures {} {
  global interfaces
  set lines {}
  dict for {interface groups} $interfaces {
    foreach port [dict get $groups inputs] {
      set period [get_property [get_clocks [readback_clock $port]] period]
      lassign [readback_path $port max input] arrival slack
      lappend lines [list $port setup [expr {$period - $arrival - $slack}]]
      lassign [readback_path $port min input] arrival slack
      lappend lines [list $port hold [expr {$arrival - $slack}]]
    }
    foreach port [dict get $groups outputs] {
      lassign [readback_path $port max output] arrival slack
      lappend lines [list $port output_max $arrival]
      lassign [readback_path $port min output] arrival slack
      lappend lines [list $port output_min $arrival]
    }
  }
  return $lines
}

proc readback_write {path lines} {
  set stream [open $path w]
  foreach line $lines {
    puts $stream [join $line \t]
  }
  close $stream
}

proc readback_read {path} {
  set figures {}
  set stream [open $path r]
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] port figure value
    dict set figures $port $figure $value
  }
  close $stream
  return $figures
}

# Flat timing of the routed database
if {[info exists ::env(CORNER)] && $::env(PART) eq "flat"} {
  set corner $::env(CORNER)
  check_load_database $::env(DATABASE)
  check_load_liberty $corner
  read_spef [file join $views spm_$corner.spef]
  read_sdc [file join $views spm_func_model_$corner.sdc]

  # Take out what write_timing_model leaves out
  # The view holds neither the clock uncertainty nor the derates, which the top applies itself.
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  unset_timing_derate
  set lines [readback_port_figures]

  # Clock latency over the registers
  foreach clock $clocks {
    with_output_to_variable report [list report_clock_latency -clock $clock]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency} $report -> early late]} {
      puts $report
      error "readback: cannot read the latency of $clock"
    }
    lappend lines [list $clock latency_min $early] [list $clock latency_max $late]
  }
  readback_write [file join $readback flat_$corner.tsv] $lines
  exit 0
}

# Port slack of each interface with the shipped constraints
if {[info exists ::env(CORNER)] && $::env(PART) eq "slack"} {
  set corner $::env(CORNER)
  check_load_database $::env(DATABASE)
  check_load_liberty $corner
  read_spef [file join $views spm_$corner.spef]
  read_sdc [file join $views spm_func_$corner.sdc]
  set lines {}
  foreach {interface direction ports} {
    pixel   input  {pix_data[*] pix_valid pix_line_start pix_frame_start}
    command input  {cmd_data[*] cmd_valid}
    command output {cmd_ready}
    result  input  {res_ready}
    result  output {res_data[*] res_valid}
    apb     input  {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
    apb     output {apb_prdata[*] apb_pready apb_pslverr}
  } {
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from [get_ports $ports] -path_delay $side -sort_by_slack]
      } else {
        set ends [find_timing_paths -to [get_ports $ports] -path_delay $side -sort_by_slack]
      }
      if {![llength $ends]} {
        error "readback: no $side path at the $interface ${direction}s"
      }
      lappend lines [list "$interface $direction" [expr {$side eq "max" ? "setup" : "hold"}] [get_property [lindex $ends 0] slack]]
    }
  }
  readback_write [file join $readback slack_$corner.tsv] $lines
  exit 0
}

# Timing view in a wrapper
if {[info exists ::env(CORNER)] && $::env(PART) eq "model"} {
  set corner $::env(CORNER)
  set library [file join $views spm_$corner.lib]
  read_liberty $library
  read_verilog [file join $readback spm_wrapper.v]
  link_design spm_wrapper
  create_clock -name clk_core -period 1000 [get_ports clk_core]
  create_clock -name pclk -period 10000 [get_ports pclk]
  # With ideal clocks OpenSTA would take the view's insertion delay off every arc.
  set_propagated_clock [all_clocks]
  foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clocks} continue
    set_input_delay 0 -clock [readback_clock $name] $port
  }
  foreach port [get_ports -filter "direction == output"] {
    set_output_delay 0 -clock [readback_clock [get_full_name $port]] $port
  }
  set_load 5 [all_outputs]
  set lines [readback_port_figures]

  # Insertion delay of each clock pin, rising edge
  set stream [open $library r]
  set text [read $stream]
  close $stream
  foreach clock $clocks {
    set start [string first "pin(\"$clock\")" $text]
    set next [string first "pin(" $text [expr {$start + 1}]]
    if {$next < 0} {
      set next [string length $text]
    }
    set section [string range $text $start $next]
    foreach {side type} {min min_clock_tree_path max max_clock_tree_path} {
      set pattern "timing_type : $type;\\s*cell_rise\\(scalar\\) \\S\\s*values\\(\"(\[0-9.\]+)\"\\)"
      if {$start < 0 || ![regexp $pattern $section -> value]} {
        error "readback: no $type on $clock in $library"
      }
      lappend lines [list $clock latency_$side $value]
    }
  }
  readback_write [file join $readback model_$corner.tsv] $lines
  exit 0
}

set failed 0
proc readback_fail {text} {
  global failed
  readback_note "FAIL $text"
  incr failed
}

check_load_database $::env(DEF)
set block [ord::get_db_block]
set die [$block getDieArea]

# Outline
set width [$die dx]
set height [$die dy]
readback_note [format "outline: die %s x %s um, area %.1f um2, height/width %.4f, origin (%s %s)" \
  [readback_microns $width] [readback_microns $height] [expr {[ord::dbu_to_microns $width] * [ord::dbu_to_microns $height]}] \
  [expr {double($height) / $width}] [readback_microns [$die xMin]] [readback_microns [$die yMin]]]
set core [$block getCoreArea]
readback_note [format "outline: core (%s %s) to (%s %s)" [readback_microns [$core xMin]] [readback_microns [$core yMin]] \
  [readback_microns [$core xMax]] [readback_microns [$core yMax]]]

# Abstract
set lef [expr {[info exists ::env(LEF)] ? [file normalize $::env(LEF)] : [file join $views spm.lef]}]
readback_note "reading $lef"
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  if {[$library findMaster spm] ne "NULL"} {
    set master [$library findMaster spm]
  }
}
if {$master eq ""} {
  error "readback: $lef has no macro spm"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
  readback_fail "abstract size [readback_microns [$master getWidth]] x [readback_microns [$master getHeight]] um against the die"
}

# Pin shapes of the abstract, moved to the die's origin
proc readback_lef_boxes {mterm} {
  global die
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [list [[$box getTechLayer] getName] [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
        [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    }
  }
  return [lsort $boxes]
}

proc readback_edge {box} {
  global die
  lassign $box layer xlo ylo xhi yhi
  set edges {}
  if {$xlo == [$die xMin]} { lappend edges west }
  if {$xhi == [$die xMax]} { lappend edges east }
  if {$ylo == [$die yMin]} { lappend edges south }
  if {$yhi == [$die yMax]} { lappend edges north }
  if {[llength $edges] != 1} {
    return inside
  }
  return $edges
}

# Compare every pin
set counts [dict create same 0 missing 0 extra 0 layer 0 edge 0 moved 0]
set signal_pins 0
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set def_boxes [lsort [spm_rules_pin_boxes $bterm]]
  set mterm [$master findMTerm $name]
  if {$mterm eq "NULL"} {
    dict incr counts missing
    readback_fail "pin $name is not in the abstract"
    continue
  }
  set lef_boxes [readback_lef_boxes $mterm]
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$lef_boxes ne $def_boxes} {
      dict incr counts moved
      readback_fail "supply pin $name has [llength $lef_boxes] shapes in the abstract and [llength $def_boxes] in the DEF, or they differ"
    } else {
      dict incr counts same
      readback_note "pin $name: [llength $def_boxes] shapes on [lsort -unique [lmap box $def_boxes {lindex $box 0}]], equal"
    }
    continue
  }
  incr signal_pins
  if {[llength $def_boxes] != 1 || [llength $lef_boxes] != 1} {
    dict incr counts moved
    readback_fail "pin $name has [llength $lef_boxes] shapes in the abstract and [llength $def_boxes] in the DEF"
    continue
  }
  set def_box [lindex $def_boxes 0]
  set lef_box [lindex $lef_boxes 0]
  if {[lindex $def_box 0] ne [lindex $lef_box 0]} {
    dict incr counts layer
    readback_fail "pin $name is on [lindex $lef_box 0] in the abstract and on [lindex $def_box 0] in the DEF"
  } elseif {[readback_edge $def_box] ne [readback_edge $lef_box]} {
    dict incr counts edge
    readback_fail "pin $name is on the [readback_edge $lef_box] edge in the abstract and on the [readback_edge $def_box] edge in the DEF"
  } elseif {$def_box ne $lef_box} {
    dict incr counts moved
    readback_fail "pin $name is at ([join [lmap value [lrange $lef_box 1 end] {readback_microns $value}]]) in the abstract\
      and at ([join [lmap value [lrange $def_box 1 end] {readback_microns $value}]]) in the DEF"
  } else {
    dict incr counts same
  }
  dict lappend edges [readback_edge $def_box] [list $name {*}$def_box]
}
foreach mterm [$master getMTerms] {
  if {[$block findBTerm [$mterm getName]] eq "NULL"} {
    dict incr counts extra
    readback_fail "pin [$mterm getName] is in the abstract only"
  }
}
readback_note "pins: [llength [$block getBTerms]] in the DEF, [llength [$master getMTerms]] in the abstract,\
  [dict get $counts same] equal, [dict get $counts missing] missing, [dict get $counts extra] extra,\
  [dict get $counts layer] on another layer, [dict get $counts edge] on another edge, [dict get $counts moved] moved"

# Pins by edge, in order along the edge
dict for {edge pins} $edges {
  if {$edge in {west east}} {
    set pins [lsort -integer -decreasing -index 3 $pins]
    set along 3
  } else {
    set pins [lsort -integer -index 2 $pins]
    set along 2
  }
  set pitches {}
  for {set i 1} {$i < [llength $pins]} {incr i} {
    lappend pitches [expr {abs([lindex $pins $i $along] - [lindex $pins [expr {$i - 1}] $along])}]
  }
  set pitches [lsort -integer $pitches]
  set first [lindex $pins 0]
  set last [lindex $pins end]
  lassign $first name layer xlo ylo xhi yhi
  readback_note "edge $edge: [llength $pins] pins on [lsort -unique [lmap pin $pins {lindex $pin 1}]],\
    [readback_microns [expr {$xhi - $xlo}]] x [readback_microns [expr {$yhi - $ylo}]] um,\
    pitch [readback_microns [lindex $pitches 0]] to [readback_microns [lindex $pitches end]] um,\
    first [lindex $first 0] at [readback_microns [lindex $first [expr {$along + 0}]]] um, last [lindex $last 0] at [readback_microns [lindex $last $along]] um"
  readback_note "edge $edge order: [join [lmap pin $pins {lindex $pin 0}] { }]"

  # Runs of pins of one port, in order along the edge
  set runs {}
  foreach pin $pins {
    set port [regsub {\[\d+\]$} [lindex $pin 0] {}]
    set position [expr {([lindex $pin $along] + [lindex $pin [expr {$along + 2}]]) / 2}]
    if {[llength $runs] && [lindex $runs end 0] eq $port} {
      lset runs end 2 $position
      lset runs end 3 [expr {[lindex $runs end 3] + 1}]
    } else {
      lappend runs [list $port $position $position 1]
    }
  }
  foreach run $runs {
    lassign $run port first last count
    if {$count == 1} {
      readback_note "edge $edge run: $port, 1 pin, centre [readback_microns $first] um"
    } else {
      readback_note "edge $edge run: $port, $count pins, centres [readback_microns $first] to [readback_microns $last] um"
    }
  }
  if {$edge eq "west"} {
    set west_order [lmap pin $pins {lindex $pin 0}]
  }
}

# West order against the pin list
set expected {}
set stream [open [file join $root flow west_pins.txt] r]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend expected "$bus\[$bit\]"
    }
  } else {
    lappend expected $line
  }
}
close $stream
if {![info exists west_order] || $west_order ne $expected} {
  readback_fail "the west edge's order differs from flow/west_pins.txt"
} else {
  readback_note "edge west: order equals flow/west_pins.txt, north to south"
}

# Obstructions by layer
set obstructions {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] $box
}
set full [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach name {M1 M2 M3 M4 M5} {
  set covered 0
  if {[dict exists $obstructions $name]} {
    foreach box [dict get $obstructions $name] {
      if {[list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
             [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]] eq $full} {
        set covered 1
      }
    }
  }
  if {$covered} {
    readback_note "obstruction $name: whole block"
  } else {
    readback_fail "obstruction $name does not cover the whole block"
  }
}

# Reserved layers: open exactly on the reserved bands
foreach name [spm_rules_reserved_layers] {
  set layer [spm_rules_layer $name]
  set horizontal [string equal [$layer getDirection] HORIZONTAL]
  set clearance [spm_rules_reserved_clearance_dbu $name]
  set intervals {}
  set partial 0
  set rule_width 0
  foreach box [dict get $obstructions $name] {
    if {$horizontal} {
      set across [list [$box xMin] [$box xMax]]
      lappend intervals [list [expr {[$box yMin] + [$die yMin]}] [expr {[$box yMax] + [$die yMin]}]]
      set span [list 0 $width]
    } else {
      set across [list [$box yMin] [$box yMax]]
      lappend intervals [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box xMax] + [$die xMin]}]]
      set span [list 0 $height]
    }
    if {$across ne $span} {
      incr partial
    }
    if {[$box getDesignRuleWidth] == [$layer getWidth]} {
      incr rule_width
    }
  }

  # Gaps between the merged obstructions
  set gaps {}
  set reach [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  foreach interval [lsort -integer -index 0 $intervals] {
    lassign $interval low high
    if {$low > $reach} {
      lappend gaps [list $reach $low]
    }
    set reach [expr {max($reach, $high)}]
  }
  set end [expr {$horizontal ? [$die yMax] : [$die xMax]}]
  if {$reach < $end} {
    lappend gaps [list $reach $end]
  }
  set start [expr {$horizontal ? [$die yMin] : [$die xMin]}]
  set bands [lmap centre [spm_rules_reserved_dbu $name] {
    list [expr {max($start, $centre - $clearance)}] [expr {min($end, $centre + $clearance)}]
  }]
  set open 0
  foreach band $bands {
    if {$band in $gaps} {
      incr open
    }
  }
  set other [expr {[llength $gaps] - $open}]
  readback_note "obstruction $name: [llength $intervals] boxes, [llength [spm_rules_reserved_dbu $name]] reserved tracks,\
    $open open over [readback_microns [expr {2 * $clearance}]] um, $other other openings, $partial boxes short of the block,\
    $rule_width with design-rule width [readback_microns [$layer getWidth]] um"
  if {$open != [llength $bands] || $other || $partial || $rule_width != [llength $intervals]} {
    readback_fail "obstruction $name does not leave exactly the reserved tracks open"
  }
}

# Supply straps under the M8 obstruction
set straps 0
set uncovered 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      incr straps
      set inside 0
      foreach cover [expr {[dict exists $obstructions M8] ? [dict get $obstructions M8] : {}}] {
        if {[$box xMin] >= [$cover xMin] + [$die xMin] && [$box xMax] <= [$cover xMax] + [$die xMin]
            && [$box yMin] >= [$cover yMin] + [$die yMin] && [$box yMax] <= [$cover yMax] + [$die yMin]} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        incr uncovered
      }
    }
  }
}
readback_note "obstruction M8: $straps straps in the DEF, $uncovered not covered"
if {$straps == 0 || $uncovered} {
  readback_fail "obstruction M8 does not cover the supply straps"
}
set m9 [expr {[dict exists $obstructions M9] ? [llength [dict get $obstructions M9]] : 0}]
readback_note "obstruction M9: $m9 boxes"

# Reserved-track grid
spm_rules_describe_tracks

# Supply pins and straps
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach layer_name {M8 M9} {
    set shapes {}
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if {![llength $shapes]} continue
    set horizontal [string equal [[spm_rules_layer $layer_name] getDirection] HORIZONTAL]
    set low [expr {$horizontal ? 1 : 0}]
    set shapes [lsort -integer -index $low $shapes]
    set first [lindex $shapes 0]
    set last [lindex $shapes end]
    set pitch [expr {[llength $shapes] > 1 ? [lindex $shapes 1 $low] - [lindex $first $low] : 0}]
    set along [expr {$horizontal ? "y" : "x"}]
    readback_note "supply $net_name $layer_name: [llength $shapes] [string tolower [[spm_rules_layer $layer_name] getDirection]] straps,\
      [readback_microns [expr {[lindex $first [expr {$low + 2}]] - [lindex $first $low]}]] um wide, pitch [readback_microns $pitch] um,\
      first edge at $along [readback_microns [lindex $first $low]] um, last at $along [readback_microns [lindex $last $low]] um,\
      from [readback_microns [lindex $first [expr {1 - $low}]]] to [readback_microns [lindex $first [expr {3 - $low}]]] um"
  }
}

# Wrapper for the timing view
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set direction [string tolower [$bterm getIoType]]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set top [expr {[dict exists $buses $base] ? max($bit, [lindex [dict get $buses $base] 1]) : $bit}]
    dict set buses $base [list $direction $top]
  } else {
    dict set buses $name [list $direction -1]
  }
}
set stream [open [file join $readback spm_wrapper.v] w]
puts $stream "module spm_wrapper ([join [dict keys $buses] {, }]);"
dict for {name bus} $buses {
  lassign $bus direction top
  puts $stream "  $direction [expr {$top >= 0 ? "\[$top:0\] " : ""}]$name;"
}
puts $stream "  spm block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $stream "endmodule"
close $stream

# Shipped constraints
# Every SDC file must read in any SDC reader: SDC commands and object queries
# only, no Tcl variable, no sourced file and no path of the machine that wrote it.
set sdc_commands {
  current_design create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_case_analysis set_disable_timing set_timing_derate set_load set_driving_cell
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_units
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins all_inputs all_outputs all_clocks all_registers list}

# Text of a command with braced words blanked, so that names in braces are not read as Tcl
proc readback_unbraced {command} {
  set text ""
  set depth 0
  foreach character [split $command ""] {
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}" && $depth > 0} {
      incr depth -1
      set character " "
    }
    append text [expr {$depth > 0 ? " " : $character}]
  }
  return $text
}

proc readback_sdc {path} {
  global sdc_commands sdc_queries
  set name [file tail $path]
  set stream [open $path r]
  set lines [split [read $stream] \n]
  close $stream
  set command ""
  set first 0
  set commands 0
  set findings 0
  for {set number 1} {$number <= [llength $lines]} {incr number} {
    set line [lindex $lines [expr {$number - 1}]]
    if {$command eq ""} {
      set first $number
    }
    append command $line \n
    if {![info complete $command] || [string index [string trimright $line] end] eq "\\"} continue
    set text [string trim $command]
    set command ""
    if {$text eq "" || [string index $text 0] eq "#"} continue
    incr commands
    set plain [readback_unbraced $text]
    set word [lindex [regexp -inline {^\S+} $plain] 0]
    set problems {}
    if {$word eq "source"} {
      lappend problems "source"
    } elseif {$word ni $sdc_commands} {
      lappend problems "command $word"
    }
    foreach {match query} [regexp -all -inline {\[\s*([^\s\]]+)} $plain] {
      if {$query ni $sdc_queries} {
        lappend problems "call $query"
      }
    }
    if {[string first "\$" $plain] >= 0} {
      lappend problems "variable"
    }
    if {[regexp {(^|[\s\[\"\{])(/|~/)[^\s/\]\}]+/} $text path]} {
      lappend problems "path [string trim $path]"
    }
    foreach problem $problems {
      readback_fail "sdc $name line $first: $problem"
      incr findings
    }
  }
  if {$commands == 0} {
    readback_fail "sdc $name holds no command"
    incr findings
  }
  readback_note "sdc $name: $commands commands, $findings findings"
}

foreach corner {SS TT FF} {
  foreach mode {func shift func_model} {
    set path [file join $views spm_${mode}_$corner.sdc]
    if {![file exists $path]} {
      readback_fail "sdc [file tail $path] is missing"
      continue
    }
    readback_sdc $path
  }
}

# Supply pins of the timing views
# Each supply port of the DEF must be a pg_pin of its type, none an input pin,
# with a voltage_map entry at the nominal voltage of the kit's Liberty at that corner.
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set supplies [$bterm getName] [expr {[$bterm getSigType] eq "POWER" ? "primary_power" : "primary_ground"}]
  }
}
foreach corner {SS TT FF} {
  set name spm_$corner.lib
  set path [file join $views $name]
  if {![file exists $path]} {
    readback_fail "liberty $name is missing"
    continue
  }
  set stream [open $path r]
  set text [read $stream]
  close $stream
  set kit [glob -nocomplain $check_platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib]
  set kit_voltage ""
  if {[llength $kit] == 1} {
    set stream [open [lindex $kit 0] r]
    regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} [read $stream 20000] -> kit_voltage
    close $stream
  }
  if {$kit_voltage eq ""} {
    readback_fail "liberty $name: no nominal voltage in the kit's $corner Liberty"
    continue
  }
  set found {}
  dict for {supply pg_type} $supplies {
    if {[regexp "\n\\s*pin\\(\"?$supply\"?\\)" $text]} {
      readback_fail "liberty $name: $supply is an input pin"
      continue
    }
    if {![regexp "\n\\s*pg_pin\\(\"?$supply\"?\\) \\{(\[^\}\]*)\\}" $text -> body]} {
      readback_fail "liberty $name: $supply is not a pg_pin"
      continue
    }
    if {![regexp "pg_type : $pg_type;" $body] || ![regexp "voltage_name : \"?$supply\"?;" $body]} {
      readback_fail "liberty $name: $supply is not a $pg_type pin of voltage $supply"
      continue
    }
    set expected [expr {$pg_type eq "primary_power" ? $kit_voltage : 0.0}]
    if {![regexp "voltage_map \\($supply, (\[0-9.\]+)\\);" $text -> level] || $level != $expected} {
      readback_fail "liberty $name: voltage_map of $supply is not $expected V"
      continue
    }
    lappend found "$supply $pg_type $level V"
  }
  readback_note "liberty $name: [join $found {, }], kit nom_voltage $kit_voltage V"
}

if {[info exists ::env(ONLY)] && $::env(ONLY) eq "files"} {
  readback_note "timing views not read"
  if {$failed} {
    error "readback: $failed findings"
  }
  exit 0
}

# Timing at each corner
foreach corner {SS TT FF} {
  foreach part {flat model slack} {
    set ::env(CORNER) $corner
    set ::env(PART) $part
    readback_note "$corner $part"
    # The wrapper needs no technology, which OpenROAD's link_design does.
    set tool [expr {$part eq "model" ? "sta" : "openroad"}]
    if {[catch {exec $tool -no_init -exit -threads 4 $script >@ stdout 2>@ stderr} message]} {
      readback_fail "$corner $part session: $message"
    }
  }
}
unset ::env(CORNER) ::env(PART)

# Differences, view minus flat
# Setup, hold and latency come from the same arcs and must agree. The view
# keeps one clock-to-output arc, from the late path, so its early output
# figure is reported but not judged. spm_output_early.txt gives that figure.
set rows {}
foreach corner {SS TT FF} {
  set flat [readback_read [file join $readback flat_$corner.tsv]]
  set model [readback_read [file join $readback model_$corner.tsv]]
  dict for {port figures} $flat {
    dict for {figure value} $figures {
      if {![dict exists $model $port $figure]} {
        readback_fail "$corner $port $figure missing in the timing view"
        continue
      }
      dict set rows "$port $figure" $corner [list $value [dict get $model $port $figure]]
    }
  }
}
readback_note [format "%-16s %-11s %24s %24s %24s" port figure "SS flat view diff" "TT flat view diff" "FF flat view diff"]
set worst [dict create setup 0 hold 0 output_max 0 output_min 0 latency 0]
dict for {key corners} $rows {
  lassign $key port figure
  set kind [expr {[string match latency_* $figure] ? "latency" : $figure}]
  set cells {}
  foreach corner {SS TT FF} {
    lassign [dict get $corners $corner] flat_value model_value
    set difference [expr {$model_value - $flat_value}]
    if {abs($difference) > abs([dict get $worst $kind])} {
      dict set worst $kind $difference
    }
    lappend cells [format "%7.1f %7.1f %+7.1f" $flat_value $model_value $difference]
    set judged [expr {$kind in {setup hold latency} ? abs($difference) > 1.0 : $kind eq "output_max" ? $difference < -1.0 : 0}]
    if {$judged} {
      readback_fail [format "%s %s %s differs by %+.1f ps" $corner $port $figure $difference]
    }
  }
  readback_note [format "%-16s %-11s %24s %24s %24s" $port $figure {*}$cells]
}
dict for {kind difference} $worst {
  readback_note [format "timing: largest difference in %s %+.1f ps" $kind $difference]
}

# Earliest outputs against flat timing
# The report gives the earliest port of each output interface, so no sampled
# port of that interface may arrive earlier in flat timing.
set report [file join $views spm_output_early.txt]
set early {}
if {[file exists $report]} {
  set stream [open $report r]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\w+)\s+(clk_core|pclk)\s+(.*)$} $line -> interface clock cells]} {
      foreach corner {SS TT FF} {arrival port} [regexp -all -inline {\S+} $cells] {
        dict set early $interface $corner [list $arrival $port]
      }
    }
  }
  close $stream
}
foreach corner {SS TT FF} {
  set flat [readback_read [file join $readback flat_$corner.tsv]]
  dict for {interface groups} $interfaces {
    set outputs [dict get $groups outputs]
    if {![llength $outputs]} continue
    if {![dict exists $early $interface $corner] || ![string is double -strict [lindex [dict get $early $interface $corner] 0]]} {
      readback_fail "earliest outputs: no $corner figure for $interface in [file tail $report]"
      continue
    }
    lassign [dict get $early $interface $corner] arrival port
    foreach sample $outputs {
      set value [dict get $flat $sample output_min]
      if {$value < $arrival - 0.1} {
        readback_fail [format "earliest outputs: %s %s arrives at %.1f ps, before the %s figure %.1f ps" $corner $sample $value $interface $arrival]
      }
    }
    readback_note [format "earliest outputs: %s %s %.1f ps at %s, sampled ports from %.1f ps" $corner $interface $arrival $port \
      [tcl::mathfunc::min {*}[lmap sample $outputs {dict get $flat $sample output_min}]]]
  }
}

# Port slack with the shipped constraints
readback_note [format "%-16s %-6s %8s %8s %8s" interface check SS TT FF]
set slack {}
foreach corner {SS TT FF} {
  dict for {interface figures} [readback_read [file join $readback slack_$corner.tsv]] {
    dict for {check value} $figures {
      dict set slack $interface $check $corner $value
    }
  }
}
dict for {interface checks} $slack {
  dict for {check corners} $checks {
    readback_note [format "%-16s %-6s %8.1f %8.1f %8.1f" $interface $check \
      [dict get $corners SS] [dict get $corners TT] [dict get $corners FF]]
  }
}

if {$failed} {
  error "readback: $failed findings"
}
readback_note "views read back"
