# Route of the patched nets with the trunks held

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_repaired.odb 6_1_fill.sdc
set flow_dir $::env(SPM_ROOT)/flow
source [file join $flow_dir rules.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Nets to route again
# Every net on a new cell, and every net that the patch gave or took a pin.
set touched [dict create]
set stream [open $::env(RESULTS_DIR)/patch_cells.txt]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] != "added" } {
    continue
  }
  set inst [$block findInst [lindex $fields 1]]
  if { $inst == "NULL" } {
    utl::error FLW 1140 "Added cell [lindex $fields 1] is not in the database."
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
close $stream
set stream [open $::env(RESULTS_DIR)/patch_nets.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if { $net != "NULL" } {
    dict set touched $name $net
  }
}
close $stream
foreach net [dict values $touched] {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1141 "Nets to route again: [dict size $touched]"

# Routing guide of a net on the rebuilt wires
# A box over the net's pins, widened by a global-routing cell each way, on every
# signal layer up to the net's top layer, as the release's ECO gives its nets.
# The incremental global route once added no guide for a new net on this database.
proc patch_guide { net } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x_low [lindex $grid_x [expr { max(0, [lsearch -integer -sorted -bisect $grid_x $x_low] - 1) }]]
  set y_low [lindex $grid_y [expr { max(0, [lsearch -integer -sorted -bisect $grid_y $y_low] - 1) }]]
  set index [expr { [lsearch -integer -sorted -bisect $grid_x $x_high] + 2 }]
  set x_high [expr { $index < [llength $grid_x] ? [lindex $grid_x $index] : [$die xMax] }]
  set index [expr { [lsearch -integer -sorted -bisect $grid_y $y_high] + 2 }]
  set y_high [expr { $index < [llength $grid_y] ? [lindex $grid_y $index] : [$die yMax] }]
  set box [odb::new_Rect $x_low $y_low $x_high $y_high]
  $net clearGuides
  set layers {}
  for { set level 1 } { $level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } { incr level } {
    lappend layers [$tech findRoutingLayer $level]
  }
  foreach layer $layers next [lrange $layers 1 end] {
    if { $next == "" } {
      set next $layer
    }
    odb::dbGuide_create $net $layer $next $box 0
  }
}

# Guide every touched net
foreach net [dict values $touched] {
  patch_guide $net
}
set unguided 0
foreach net [dict values $touched] {
  if { [llength [$net getGuides]] == 0 } {
    incr unguided
  }
}
if { $unguided > 0 } {
  utl::error FLW 1142 "$unguided touched nets have no routing guide."
}

# Trunk nets routed with the open nets
set trunk_open {}
foreach net [spm_rules_trunk_nets] {
  if { [dict exists $touched [$net getName]] } {
    lappend trunk_open [$net getName]
  }
}
if { [llength $trunk_open] > 0 } {
  utl::warn FLW 1143 "[llength $trunk_open] trunk nets are routed again with the patched nets: [lrange $trunk_open 0 9]"
}
set stream [open $::env(RESULTS_DIR)/6_0_eco_open_trunks.txt w]
puts $stream [join $trunk_open \n]
close $stream

# Route the open nets, each try in a session of its own
# The route session is the release ECO's (flow/eco_route.tcl): it holds every
# other trunk wire, routes, fills, connects the supplies and writes 6_1_fill.odb.
# On DRT-1231, a pin without an access point on a net left alone, that net's
# wires are destroyed too and the route runs again.
set routed 0
for { set attempt 1 } { $attempt <= 4 && !$routed } { incr attempt } {
  write_db $::env(RESULTS_DIR)/6_0_patch_edited.odb
  set log $::env(LOG_DIR)/6_0_patch_route_$attempt.log
  set failed [catch { exec env ECO_INPUT=$::env(RESULTS_DIR)/6_0_patch_edited.odb \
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
    utl::error FLW 1144 "The patch's route failed without a pin to free (attempt $attempt, $log)."
  }
  foreach { match pin } $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 1145 "The patch's route names pin $pin, whose instance the database lacks."
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    utl::info FLW 1146 "Patch route attempt $attempt: $pin has no access point, so [$net getName] is routed again too."
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    patch_guide $net
  }
}
if { !$routed } {
  utl::error FLW 1147 "The patch's route failed in every attempt."
}
utl::info FLW 1148 [format "Patch route took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
