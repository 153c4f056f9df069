# Held clock trunks after the routing stage

set ::spm_trunk_keep_dir [file dirname [file normalize [info script]]]

# Keep-outs around the trunk wiring
# The router checks no corner or end-of-line spacing between a routed wire and
# special wiring or an obstruction, only shorts and plain spacing. Each trunk
# box on M2 to M4, patches included, therefore gets an obstruction one track
# pitch wider on every side. The pitch covers the largest such reach of the kit
# on these layers (the M4 end-of-line keep-out of 48 nm), so a wire that keeps
# clear of the obstruction keeps every spacing rule to the trunk.
# The held special wiring carries no patches, so a patch on M5 or M6 gets the
# obstruction of its double spacing here as well.
proc spm_trunk_keep_outs {nets} {
  set block [ord::get_db_block]
  set obstructions {}
  foreach net $nets {
    set boxes {}
    foreach box [spm_rules_wire_boxes $net] {
      if {[lindex $box 0] in {M2 M3 M4}} {
        lappend boxes [list {*}[lrange $box 0 4] [[spm_rules_layer [lindex $box 0]] getPitch]]
      }
    }
    if {[$net getWire] ne "NULL"} {
      foreach box [spm_rules_patch_boxes [$net getWire]] {
        if {[lindex $box 0] in [spm_rules_trunk_layers]} {
          lappend boxes [list {*}[lrange $box 0 4] [[spm_rules_layer [lindex $box 0]] getSpacing]]
        }
      }
    }
    foreach box $boxes {
      lassign $box layer_name xlo ylo xhi yhi reach
      set layer [spm_rules_layer $layer_name]
      set obstruction [odb::dbObstruction_create $block $layer [expr {$xlo - $reach}] [expr {$ylo - $reach}] \
        [expr {$xhi + $reach}] [expr {$yhi + $reach}]]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
    }
  }
  return $obstructions
}

# Hold trunk nets with their keep-outs
# spm_trunk_release takes the keep-outs away with the spacing obstructions.
proc spm_trunk_hold_kept {nets} {
  set keep_outs [spm_trunk_keep_outs $nets]
  lassign [spm_trunk_hold $nets] records holders obstructions
  utl::info FLW 1019 "Keep-outs around [llength $keep_outs] trunk boxes on M2 to M4 and patches."
  return [list $records $holders [concat $obstructions $keep_outs]]
}

# Trunk nets that a marker report names through their holding nets
proc spm_trunk_marked {report} {
  set block [ord::get_db_block]
  set marked [dict create]
  if {![file exists $report]} {
    utl::warn FLW 1020 "No marker report $report, so no held trunk is known to stand in a marker."
    return $marked
  }
  set stream [open $report]
  foreach {match id} [regexp -all -inline -- {net:spm_held_([0-9]+)} [read $stream]] {
    set net [odb::dbNet_getNet $block $id]
    if {$net eq "NULL"} {
      utl::error FLW 1021 "$report names a held trunk of net id $id, which the database lacks."
    }
    dict set marked [$net getName] $net
  }
  close $stream
  return $marked
}

# Markers in a report of the router, or "no report"
proc spm_trunk_marker_count {report} {
  if {![file exists $report]} {
    return "no report"
  }
  set stream [open $report]
  set count [regexp -all -- {violation type:} [read $stream]]
  close $stream
  return $count
}

# Route trunk nets again under the trunk rule, each group in a session of its own
# Every other signal net is taken out and every other trunk held with its
# keep-outs, as in the trunk stage, and M2 to M4 stay blocked outside the
# group's own access cells. The routes that follow move the other nets off
# the new trunk wiring. The database is written to output, which can be input.
proc spm_trunk_route_again {names input output label} {
  set list $::env(RESULTS_DIR)/${label}_trunk_nets.txt
  set stream [open $list w]
  puts $stream [join $names \n]
  close $stream
  set source $input
  for {set group 1} {[file size $list] > 0} {incr group} {
    if {$group > 8} {
      utl::error FLW 1022 "Trunk nets are left after eight groups: [exec cat $list]"
    }
    set log $::env(LOG_DIR)/${label}_trunk_$group.log
    exec env TRUNK_AGAIN_INPUT=$source TRUNK_AGAIN_OUTPUT=$output TRUNK_AGAIN_NETS=$list \
      TRUNK_AGAIN_LABEL=${label}_$group \
      openroad -exit -no_init -threads $::env(NUM_CORES) [file join $::spm_trunk_keep_dir trunk_again.tcl] > $log 2>@1
    puts [exec tail -n 12 $log]
    set source $output
  }
}
