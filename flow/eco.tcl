# Routed database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_1_fill.sdc
# Each ORFS stage sets the cells to leave out itself, and a run step does not.
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Extract the routed wires for both corners
set spef $::env(RESULTS_DIR)/6_0_routed.spef
exec env EXTRACT_DATABASE=$::env(RESULTS_DIR)/6_0_routed.odb EXTRACT_SPEF=$spef \
  openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir eco_extract.tcl] >@ stdout 2>@ stderr
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

# Net names apart from instance names
source [file join $flow_dir net_names.tcl]
spm_rename_nets

# Constraints with the tree built
# The scan enable is free and the resets' hold is checked, as in the repair
# after the clock tree, so that one repair covers both modes.
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_core_n presetn}]
report_worst_slack -min
report_worst_slack -max

# Masters and placement before the edits
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

source [file join $flow_dir eco_guide.tcl]

# Open the database for the edits
remove_fillers
spm_rules_apply_padding

# Buffer every data input that meets logic directly
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || $net == "NULL" || [$bterm getName] in $clock_ports } {
    continue
  }
  set loads [$net getITerms]
  if { [llength $loads] == 0 } {
    continue
  }
  if { [llength $loads] == 1 && [spm_rules_kind [[[lindex $loads 0] getInst] getMaster]] in {buffer inverter} } {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name "${name}_port_buffer" \
    -net_name "${name}_port_net"
  incr port_buffers
}
utl::info FLW 967 "Port buffers added: $port_buffers"

# Repair slew and load on the extracted wires
# The functional constraints hold scan_mode at 0, which leaves its nets out of
# every repair before this one. Sign-off judges their slew in both modes, so the
# case analysis is lifted for this repair alone.
unset_case_analysis [get_ports scan_mode]
repair_design

# Pins over the slew limit on the extracted wires, from the checker's report
proc spm_eco_slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [string first VIOLATED $line] < 0 } {
      continue
    }
    if { ![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin] } {
      utl::error FLW 978 "Unread slew report line: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}

# Next stronger cell of the same kind and flavour that the flow may use, or empty
proc spm_eco_stronger { master_name } {
  set pattern {^(.+)x([0-9]+(p[0-9]+)?)f?(_ASAP7_75t_[A-Z]+)$}
  if { ![regexp $pattern $master_name -> kind drive fraction flavour] } {
    return ""
  }
  set current [string map {p .} $drive]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { ![regexp $pattern $name -> other_kind other_drive fraction other_flavour]
           || $other_kind != $kind || $other_flavour != $flavour } {
        continue
      }
      set other [string map {p .} $other_drive]
      if { $other <= $current || ($best != "" && $other >= $best_drive) } {
        continue
      }
      set excluded 0
      foreach excluded_pattern $::env(DONT_USE_CELLS) {
        if { [string match $excluded_pattern $name] } {
          set excluded 1
        }
      }
      if { !$excluded } {
        set best $name
        set best_drive $other
      }
    }
  }
  return $best
}

# Size up the drivers of nets still over the slew limit
# repair_design judges a net that it has edited on its own estimate, and on
# the routed database it reported two INVx1 nets of 23 um as repaired while
# their extracted slew stayed at 345 ps against 320. Each remaining driver
# takes the next stronger cell of its kind, for up to three rounds.
for { set round 1 } { $round <= 3 } { incr round } {
  set misses [spm_eco_slew_misses]
  if { [llength $misses] == 0 } {
    break
  }
  set drivers {}
  foreach pin_name $misses {
    set pin [get_pins -quiet $pin_name]
    if { $pin == "" } {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  dict for {cell_name cell} $drivers {
    set stronger [spm_eco_stronger [get_property $cell ref_name]]
    if { $stronger == "" } {
      utl::warn FLW 979 "No stronger cell for $cell_name ([get_property $cell ref_name]) over the slew limit."
      continue
    }
    replace_cell $cell $stronger
  }
  utl::info FLW 980 "Slew round $round: [llength $misses] pins over the limit, [dict size $drivers] drivers sized up."
}
set misses [spm_eco_slew_misses]
if { [llength $misses] > 0 } {
  utl::error FLW 981 "[llength $misses] pins stay over the slew limit after the repair: [lrange $misses 0 9]"
}
set_case_analysis 0 [get_ports scan_mode]

# Repair setup, then hold, on the extracted wires
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# Read the clock gate enables
# repair_timing does not take a clock gate's enable for an endpoint, so a miss
# there would otherwise be found only at sign-off.
source [file join [file dirname $flow_dir] checks clock_gate_enables.tcl]
if { [check_clock_gate_enables 0] > 0 } {
  utl::error FLW 977 "Clock gate enables miss setup or hold after the repair."
}

# Edited cells
# A swap between the R, L and SL flavours of one cell changes only the threshold
# implant layers, so the cell keeps its place and its wires.
set added {}
set resized {}
set swapped 0
set flavour_pattern {_ASAP7_75t_(R|L|SL)$}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if { ![dict exists $before $name] } {
    lappend added $inst
  } elseif { $master != [lindex [dict get $before $name] 0] } {
    if { [regsub $flavour_pattern $master {} ] == [regsub $flavour_pattern [lindex [dict get $before $name] 0] {}] } {
      incr swapped
    } else {
      lappend resized $inst
    }
  }
}
utl::info FLW 968 "ECO cells: [llength $added] added, [llength $resized] resized, $swapped swapped to another threshold flavour"

# Trunk nets in a marker that the detailed route left
# A held trunk can leave a marker that the router cannot mend, such as a short
# on M2 where a neighbour's pin access meets the trunk's own. Such a trunk net
# is routed with the edited nets instead of held, and the router mends it there.
set marked [dict create]
set marker_report $::env(RESULTS_DIR)/6_0_routed_drc.rpt
if { ![file exists $marker_report] } {
  utl::error FLW 1001 "No marker report of the detailed route: $marker_report"
}
set stream [open $marker_report]
foreach line [split [read $stream] "\n"] {
  foreach id [regexp -all -inline -- {net:spm_held_([0-9]+)} $line] {
    if { [string is integer -strict $id] } {
      set net [odb::dbNet_getNet $block $id]
      if { $net == "NULL" } {
        utl::error FLW 1003 "The marker report names a held trunk of net id $id, which the database lacks."
      }
      dict set marked [$net getName] $net
    }
  }
}
close $stream
utl::info FLW 1002 "Trunk nets in the detailed route's markers: [dict size $marked] [dict keys $marked]"

if { [llength $added] + [llength $resized] + [dict size $marked] > 0 } {
  # Legalize the edited cells only
  set held {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && $inst ni $added && $inst ni $resized } {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Destroy the wires of every net on an edited cell
  set touched [dict create]
  foreach inst [concat $added $resized] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if { $wire != "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 969 "Nets to route again: [dict size $touched]"

  # Guide the open nets
  # The open nets get guides of their own, and every other net keeps its guides
  # and wires. These boxes stand in for an incremental global route, which was
  # tried only while the extraction still ran in this session and has not been
  # tried again since that was found to be the fault (runs/eco_repair_attempt.rst).
  foreach net [dict values $touched] {
    spm_eco_guide $net
  }

  # Trunk nets to route again under the trunk rule
  # A trunk net on an edited cell or in a marker is routed again before the
  # other open nets, with its wires on M5 and M6 outside its access cells, and
  # the ECO's route then holds it with every other trunk.
  set trunk_again {}
  foreach net [spm_rules_trunk_nets] {
    if { [dict exists $touched [$net getName]] || [dict exists $marked [$net getName]] } {
      lappend trunk_again [$net getName]
    }
  }
  if { [llength $trunk_again] > 0 } {
    utl::warn FLW 992 "[llength $trunk_again] trunk nets are routed again under the trunk rule: [lrange $trunk_again 0 9]"
  }
  source [file join $flow_dir trunk.tcl]
  source [file join $flow_dir trunk_keep.tcl]

  # Route the open nets, each try in a session of its own
  # The detailed router can stop with DRT-1231 on a pin of a net that the edits
  # left alone (sad_slice[13]'s partial_sums[51] scan enable in release 1.2).
  # That net's wires are then destroyed too and the route runs again, in a new
  # session, since a second route in one session diverged in the trunk stage.
  # A trunk net named so joins the trunk nets routed again.
  # The route session also fills, connects and writes the ECO's database.
  set routed 0
  for { set attempt 1 } { $attempt <= 4 && !$routed } { incr attempt } {
    set input $::env(RESULTS_DIR)/6_0_eco_edited.odb
    write_db $input
    if { [llength $trunk_again] > 0 } {
      spm_trunk_route_again $trunk_again $input $::env(RESULTS_DIR)/6_0_eco_trunk.odb 6_0_eco_$attempt
      set input $::env(RESULTS_DIR)/6_0_eco_trunk.odb
    }
    set log $::env(LOG_DIR)/6_0_eco_route_$attempt.log
    set failed [catch { exec env ECO_INPUT=$input \
      openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir eco_route.tcl] > $log 2>@1 }]
    puts [exec tail -n 20 $log]
    if { !$failed } {
      set routed 1
      break
    }
    set stream [open $log]
    set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
    close $stream
    if { [llength $pins] == 0 } {
      utl::error FLW 1004 "The ECO's route failed without a pin to free (attempt $attempt, $log)."
    }
    set trunk_names [lmap net [spm_rules_trunk_nets] { $net getName }]
    foreach { match pin } $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
      if { $inst == "NULL" } {
        utl::error FLW 1005 "The ECO's route names pin $pin, whose instance the database lacks."
      }
      set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
      utl::info FLW 1006 "ECO route attempt $attempt: $pin has no access point, so [$net getName] is routed again too."
      if { [$net getName] in $trunk_names } {
        set trunk_again [lsort -unique [concat $trunk_again [list [$net getName]]]]
        continue
      }
      if { [$net getWire] != "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      spm_eco_guide $net
    }
  }
  if { !$routed } {
    utl::error FLW 1007 "The ECO's route failed in every attempt."
  }
  utl::info FLW 972 [format "ECO took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
  exit
}

# Fill and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
spm_check_reserved_tracks
utl::info FLW 972 [format "ECO took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]

write_db $::env(RESULTS_DIR)/6_1_fill.odb
