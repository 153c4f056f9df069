# Clock ECO on the last route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_clean.odb 6_1_fill.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir eco_guide.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Findings of a routed database at each corner
# The wires are extracted in a session of their own, as in the ECO, and each
# corner is read in another, since a session with several corners mixes their
# clock latencies. The kit's extraction rules hold one model, so one SPEF
# serves every corner.
proc spm_clock_findings { database tag corners settings } {
  global flow_dir
  set spef $::env(RESULTS_DIR)/6_0_clock_$tag.spef
  exec env EXTRACT_DATABASE=$database EXTRACT_SPEF=$spef \
    openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir eco_extract.tcl] >@ stdout 2>@ stderr
  set findings {}
  foreach corner $corners {
    set output $::env(RESULTS_DIR)/6_0_clock_${tag}_$corner.txt
    exec env DATABASE=$database SPEF=$spef CORNER=$corner OUTPUT=$output {*}[dict get $settings $corner] \
      openroad -exit -no_init -threads 4 [file join $flow_dir eco_clock_lists.tcl] >@ stdout 2>@ stderr
    set stream [open $output]
    foreach line [split [string trim [read $stream]] \n] {
      if { $line ne "" } {
        lappend findings [list $corner {*}$line]
      }
    }
    close $stream
  }
  return $findings
}

# Late buffers and slow sinks of the last route
# Buffers are judged at SS, TT and FF against a skew target 12 ps under the
# specification's 80 ps, and sinks against a slew 5 ps under sign-off's 60 ps
# at TT, to leave room for the route below.
set skew_settings {SKEW_TARGET=68 SKEW_GUARD=15}
set findings [spm_clock_findings $::env(RESULTS_DIR)/6_0_clean.odb before {SS TT FF} \
  [dict create SS $skew_settings TT [concat $skew_settings SLEW_LIMIT=55] FF $skew_settings]]

# Make the late buffers faster
# A swap between the R, L and SL flavours of one cell changes only the threshold
# implant layers, so the cell keeps its place and its wires.
set swapped 0
foreach name [lsort -unique [lmap finding $findings { expr { [lindex $finding 1] eq "late" ? [lindex $finding 2] : [continue] } }]] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_(R|L)$} $master {_ASAP7_75t_SL} faster] } {
    continue
  }
  $inst swapMaster [[ord::get_db] findMaster $faster]
  utl::info FLW 1010 "Clock buffer $name swapped from $master to $faster."
  incr swapped
}

# Clock gate above a clock cell, or the root
proc spm_clock_gate_above { inst } {
  while { 1 } {
    set driver ""
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if { $driver eq "" || $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [spm_rules_kind [$inst getMaster]] eq "clock_gate" } {
      return [$inst getName]
    }
  }
}

# Leaf drivers: clock buffers that clock a register or an SRAM
set leaves {}
foreach inst [$block getInsts] {
  if { [spm_rules_kind [$inst getMaster]] ne "buffer" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { ![$iterm isOutputSignal] || $net == "NULL" || [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach load [$net getITerms] {
      if { ![$load isOutputSignal] && [spm_rules_kind [[$load getInst] getMaster]] ni {buffer inverter clock_gate} } {
        lappend leaves $inst
        break
      }
    }
  }
}

# Move each slow sink to the nearest leaf under the same clock gate
# The slow sinks hang on a leaf whose route detours to reach them. A leaf
# under the same gate keeps the sink's clock enable.
set touched [dict create]
foreach finding $findings {
  lassign $finding corner kind name pin slew
  if { $kind ne "slew" } {
    continue
  }
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set old_driver [[$old_net getFirstOutput] getInst]
  set gate [spm_clock_gate_above $old_driver]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    if { $leaf == $old_driver || [spm_clock_gate_above $leaf] ne $gate } {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  if { $best eq "" } {
    utl::error FLW 1011 "No other leaf under the clock gate of $name/$pin."
  }
  set new_net [[lindex [lmap candidate [$best getITerms] { expr { [$candidate isOutputSignal] ? $candidate : [continue] } }] 0] getNet]
  $iterm disconnect
  $iterm connect $new_net
  dict set touched [$old_net getName] $old_net
  dict set touched [$new_net getName] $new_net
  utl::info FLW 1012 [format "%s/%s (%.1f ps at TT) moved from %s to %s, %.1f um away." $name $pin $slew \
    [$old_net getName] [$new_net getName] [ord::dbu_to_microns $best_distance]]
}
utl::info FLW 1013 "Clock ECO: $swapped buffers swapped to SLVT, [dict size $touched] leaf nets to route again."

# Route the moved sinks' leaf nets
if { [dict size $touched] > 0 } {
  foreach net [dict values $touched] {
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    spm_eco_guide $net
  }
  remove_fillers
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_clock_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect
}
check_placement -verbose
spm_check_reserved_tracks
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Sink slew and skew after the ECO
# The stage stops where a sink stays over sign-off's 60 ps at TT. The skew is
# reported here and judged by the project's skew check.
set findings [spm_clock_findings $::env(RESULTS_DIR)/6_1_fill.odb after {SS TT FF} \
  [dict create SS {} TT SLEW_LIMIT=60 FF {}]]
if { [llength $findings] > 0 } {
  utl::error FLW 1014 "Clock sinks over 60 ps at TT after the clock ECO: [lrange $findings 0 9]"
}
utl::info FLW 1015 [format "Clock ECO took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
