# Last detailed route of the ECO's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_1_fill.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_guide.tcl]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir trunk.tcl]
source [file join $flow_dir trunk_keep.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Mend the spacing between the trunks and their neighbours
# The routing stage held the trunk wires as special wiring without keep-outs,
# and the router checks no corner or end-of-line spacing against special
# wiring. Release 1.2's first sign-off run found 65 such markers on M2 to M4
# around trunk pin access. This route holds the trunks again, now with their
# keep-outs, so every wire inside a keep-out is a marker that the router mends
# by moving the other net, and no trunk wire moves.
remove_fillers

# Route, each try in a session of its own
# The router can stop with DRT-1231 on a pin that it rips up in a later
# iteration, as on a scan enable pin inside a slice in the layout of commit
# 5e11efa. That pin's net then loses its wires and gets a guide over its pins,
# or is routed again under the trunk rule if it is a trunk net, and the route
# runs again from the ECO's database. A marker left on a held trunk, which the
# router cannot mend, sends that trunk net through the trunk route as well.
set trunk_names [lmap net [spm_rules_trunk_nets] { $net getName }]
set trunk_again {}
set routed 0
for { set attempt 1 } { $attempt <= 4 && !$routed } { incr attempt } {
  set input $::env(RESULTS_DIR)/6_0_clean_input.odb
  write_db $input
  if { [llength $trunk_again] > 0 } {
    spm_trunk_route_again $trunk_again $input $::env(RESULTS_DIR)/6_0_clean_trunk.odb 6_0_clean_$attempt
    set input $::env(RESULTS_DIR)/6_0_clean_trunk.odb
  }
  set log $::env(LOG_DIR)/6_0_clean_route_$attempt.log
  set failed [catch { exec env CLEAN_INPUT=$input \
    openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir eco_clean_route.tcl] > $log 2>@1 }]
  puts [exec tail -n 20 $log]
  if { !$failed } {
    set marked [spm_trunk_marked $::env(REPORTS_DIR)/6_0_clean_drc.rpt]
    if { [dict size $marked] == 0 || $attempt == 4 } {
      set routed 1
      break
    }
    utl::info FLW 1028 "Last route attempt $attempt: markers on held trunks [dict keys $marked], which are routed again."
    set trunk_again [lsort -unique [concat $trunk_again [dict keys $marked]]]
    continue
  }
  set stream [open $log]
  set pins [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} [read $stream]]
  close $stream
  if { [llength $pins] == 0 } {
    utl::error FLW 1009 "The last route failed without a pin to free (attempt $attempt, $log)."
  }
  foreach { match pin } $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    if { $inst == "NULL" } {
      utl::error FLW 1016 "The last route names pin $pin, whose instance the database lacks."
    }
    set net [[$inst findITerm [string range $pin [expr { $slash + 1 }] end]] getNet]
    utl::info FLW 1017 "Last route attempt $attempt: $pin has no access point, so [$net getName] is routed again."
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
  utl::error FLW 1018 "The last route failed in every attempt."
}
set markers [spm_trunk_marker_count $::env(REPORTS_DIR)/6_0_clean_drc.rpt]
utl::info FLW 1008 [format "Last route with held trunks took %.1f minutes, markers left: %s" \
  [expr { ([clock seconds] - $started) / 60.0 }] $markers]
