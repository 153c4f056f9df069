# Functional patch on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_start.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir $::env(SPM_ROOT)/flow
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source $::env(SPM_ROOT)/eco/patch_place.tcl
set block [ord::get_db_block]
set started [clock seconds]

# Margin on the release's worst setup path, in place
source $::env(SPM_ROOT)/eco/margin.tcl

# Names as the database keeps them
# Hierarchical names hold their bus brackets escaped (search_control.x\[3\]),
# while port bits and the synthesis's own nets do not.
proc patch_db_name { name } {
  if { [string first . $name] >= 0 } {
    return [string map {[ \\[ ] \\]} $name]
  }
  return $name
}

proc patch_find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [patch_db_name $name]]
  }
  return $inst
}

# Nets by name, failing on a name that the database lacks
proc patch_net { name } {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if { $net == "NULL" } {
    set net [$block findNet [patch_db_name $name]]
  }
  if { $net == "NULL" } {
    utl::error FLW 1110 "The patch names net $name, which the database lacks."
  }
  return $net
}

proc patch_connect { inst pin net_name } {
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    utl::error FLW 1111 "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin."
  }
  if { [$iterm getNet] != "NULL" } {
    $iterm disconnect
  }
  $iterm connect [patch_net $net_name]
}

proc patch_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 1112 "No master $name."
  }
  return $master
}

# Read the plan
source $::env(PATCH_PLAN)
remove_fillers

# Create the new nets
foreach name $patch_new_nets {
  if { [$block findNet $name] != "NULL" } {
    utl::error FLW 1113 "Net $name of the patch exists already."
  }
  odb::dbNet_create $block [patch_db_name $name]
}

# Create the copied gates and tie cells
set added {}
foreach { name master pins } $patch_cells {
  set inst [odb::dbInst_create $block [patch_master $master] [patch_db_name $name]]
  if { $inst == "NULL" } {
    utl::error FLW 1114 "Instance $name could not be created."
  }
  foreach { pin net } $pins {
    patch_connect $inst $pin $net
  }
  lappend added $inst
}
utl::info FLW 1115 "Gates added: [llength $added]"

# Reconnect the changed register inputs
set touched [dict create]
set freed {}
foreach { name pin net } $patch_reconnect {
  set inst [patch_find_inst $name]
  if { $inst == "NULL" } {
    utl::error FLW 1116 "The patch names register $name, which the database lacks."
  }
  set old [[$inst findITerm $pin] getNet]
  if { $old != "NULL" } {
    lappend freed $old
    dict set touched [$old getName] 1
  }
  patch_connect $inst $pin $net
  utl::info FLW 1117 "Reconnected $name/$pin from [expr { $old == "NULL" ? "nothing" : [$old getName] }] to $net"
}

# Read the scan chains
set stream [open $::env(PATCH_CHAINS_IN)]
set chain_text [read $stream]
close $stream
set chain_lines [split [string trimright $chain_text "\n"] "\n"]
set chain_of [dict create]
for { set index 0 } { $index < [llength $chain_lines] } { incr index } {
  set fields [split [lindex $chain_lines $index] "\t"]
  if { [lindex $fields 2] == "flop" } {
    dict set chain_of [lindex $fields 3] $index
  }
}

# Add the registers beside their siblings
# Each new flop takes its sibling's master, the leaf clock net of its sibling
# and its scan enable, and enters the chain directly after the sibling: it takes
# the sibling's old chain successor's scan input, and that successor, or the
# chain's scan_out port, takes the new flop's output.
set flops {}
set sibling_of [dict create]
foreach { name sibling_name pins } $patch_flops {
  dict set sibling_of [patch_db_name $name] $sibling_name
  set sibling [patch_find_inst $sibling_name]
  if { $sibling == "NULL" } {
    utl::error FLW 1118 "Sibling $sibling_name of $name is not in the database."
  }
  set inst [odb::dbInst_create $block [$sibling getMaster] [patch_db_name $name]]
  foreach { pin net } $pins {
    patch_connect $inst $pin $net
  }
  set clock_net [[$sibling findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if { [$iterm isOutputSignal] && [spm_rules_kind [[$iterm getInst] getMaster]] == "clock_gate" } {
      utl::error FLW 1134 "Sibling $sibling_name is clocked by a clock gate's output net, [$clock_net getName], not a leaf net."
    }
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  lappend flops $inst
  lappend added $inst

  if { ![dict exists $chain_of $sibling_name] } {
    utl::error FLW 1119 "Sibling $sibling_name is in no scan chain."
  }
  set index [dict get $chain_of $sibling_name]
  set fields [split [lindex $chain_lines $index] "\t"]
  set next [split [lindex $chain_lines [expr { $index + 1 }]] "\t"]
  if { [lindex $fields 4] != "rise" } {
    utl::error FLW 1120 "Sibling $sibling_name is not in the rising-edge part of its chain."
  }
  set output_net [patch_net [dict get $pins QN]]
  if { [lindex $next 2] == "flop" } {
    set successor [patch_find_inst [lindex $next 3]]
    set scan_net [[$successor findITerm SI] getNet]
    [$successor findITerm SI] disconnect
    [$successor findITerm SI] connect $output_net
  } elseif { [lindex $next 2] == "scan_out" } {
    set port [$block findBTerm [lindex $next 3]]
    set scan_net [$port getNet]
    $port disconnect
    $port connect $output_net
  } else {
    utl::error FLW 1121 "Unread chain line after $sibling_name: [lindex $chain_lines [expr { $index + 1 }]]"
  }
  [$inst findITerm SI] connect $scan_net
  dict set touched [$scan_net getName] 1
  dict set touched [$clock_net getName] 1

  # The new flop takes the successor's old path and inversion, and the successor now reads QN directly
  set line [join [list [lindex $fields 0] 0 flop $name rise [lindex $next 5]] "\t"]
  set next_fields [lreplace $next 5 5 1]
  set chain_lines [lreplace $chain_lines [expr { $index + 1 }] [expr { $index + 1 }] $line [join $next_fields "\t"]]
  set chain_of [dict create]
  for { set position 0 } { $position < [llength $chain_lines] } { incr position } {
    set line_fields [split [lindex $chain_lines $position] "\t"]
    if { [lindex $line_fields 2] == "flop" } {
      dict set chain_of [lindex $line_fields 3] $position
    }
  }
  utl::info FLW 1122 "Added $name on [$clock_net getName] after $sibling_name in chain [lindex $fields 0]"
}

# Write the chain list with its steps and flop counts again
set output_lines {}
set step 0
set counts [dict create]
foreach line $chain_lines {
  set fields [split $line "\t"]
  if { [string match "#*" $line] || [lindex $fields 0] == "chain" } {
    continue
  }
  dict incr counts [lindex $fields 0] [expr { [lindex $fields 2] == "flop" }]
}
foreach line $chain_lines {
  set fields [split $line "\t"]
  if { [string match "#*" $line] } {
    lappend output_lines $line
  } elseif { [lindex $fields 0] == "chain" } {
    lappend output_lines [join [lreplace $fields 5 5 [dict get $counts [lindex $fields 1]]] "\t"]
    set step 0
  } else {
    lappend output_lines [join [lreplace $fields 1 1 $step] "\t"]
    incr step
  }
}
set stream [open $::env(PATCH_CHAINS_OUT) w]
puts $stream [join $output_lines "\n"]
close $stream
utl::info FLW 1123 "Scan chains written with [llength $flops] flops added: $::env(PATCH_CHAINS_OUT)"

# Sweep the gates left without load
# Only cells upstream of a freed register input can lose their last load.
proc patch_loads { net } {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      incr count
    }
  }
  return $count
}

# Nets go by name here, since a net or cell destroyed in one round can still
# be named by another candidate, and a stale handle crashes the session.
set swept {}
set candidates [lsort -unique [lmap net $freed { $net getName }]]
while { [llength $candidates] > 0 } {
  set next_candidates {}
  foreach name $candidates {
    set net [$block findNet $name]
    if { $net == "NULL" || [patch_loads $net] > 0 || [$net getSigType] in {POWER GROUND CLOCK} } {
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers [$iterm getInst]
      }
    }
    foreach inst $drivers {
      if { [spm_rules_kind [$inst getMaster]] in {flop clock_gate macro} } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend next_candidates [[$input getNet] getName]
          dict set touched [[$input getNet] getName] 1
        }
      }
      lappend swept [$inst getName]
      odb::dbInst_destroy $inst
    }
    set net [$block findNet $name]
    if { $net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      dict unset touched $name
      odb::dbNet_destroy $net
    }
  }
  set candidates [lsort -unique $next_candidates]
}
utl::info FLW 1124 "Gates swept: [llength $swept]"
foreach name $swept {
  utl::info FLW 1125 "Swept $name"
}

# Place the new cells by their connections
proc patch_centre { inst } {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst == $inst || [$other_inst getPlacementStatus] == "NONE" } {
        continue
      }
      set box [$other_inst getBBox]
      incr x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      incr y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      incr count
    }
  }
  if { $count == 0 } {
    return {}
  }
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}
foreach inst $flops {
  set sibling [patch_find_inst [dict get $sibling_of [$inst getName]]]
  $inst setLocation {*}[$sibling getLocation]
  $inst setPlacementStatus PLACED
}
for { set round 0 } { $round < 3 } { incr round } {
  foreach inst $added {
    if { $inst in $flops } {
      continue
    }
    set centre [patch_centre $inst]
    if { $centre != {} } {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if { [$inst getPlacementStatus] == "NONE" } {
    utl::error FLW 1126 "New cell [$inst getName] has no placed neighbour."
  }
}

# Legalize the new cells alone, with the padding rule
patch_legalize $added

# Records of the patch
set stream [open $::env(RESULTS_DIR)/patch_cells.txt w]
foreach inst $added {
  puts $stream "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach name $swept {
  puts $stream "swept\t$name"
}
foreach inst $flops {
  set sibling [dict get $sibling_of [$inst getName]]
  puts $stream "sink\t[$inst getName]\t$sibling\t[[[$inst findITerm CLK] getNet] getName]"
}
close $stream
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} } {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
set stream [open $::env(RESULTS_DIR)/patch_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  if { [$block findNet $name] != "NULL" } {
    puts $stream $name
  }
}
close $stream
utl::info FLW 1129 [format "Patch: %d cells added (%d flops), %d swept, %.1f minutes" \
  [llength $added] [llength $flops] [llength $swept] [expr { ([clock seconds] - $started) / 60.0 }]]

write_db $::env(RESULTS_DIR)/6_0_patched.odb
