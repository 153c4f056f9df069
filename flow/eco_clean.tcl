# Detailed route of the ECO's database with every wire ordinary

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_1_fill.sdc
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir eco_guide.tcl]
set block [ord::get_db_block]
set started [clock seconds]

# Mend the spacing between the trunks and their neighbours
# The held trunk wires were special wiring to the router, which then checks no
# corner or end-of-line spacing between them and the wires routed beside them.
# Release 1.2's first sign-off run found 65 such markers on M2 to M4 around
# trunk pin access. A route in which the trunks are ordinary nets finds and mends them,
# and the rules report judges any trunk wire that it moves.
remove_fillers

# Route, each try in a session of its own
# The router can stop with DRT-1231 on a pin that it rips up in a later
# iteration, as on a scan enable pin inside a slice in the layout of commit
# 5e11efa. That pin's net then loses its wires and gets a guide over its pins,
# and the route runs again from the ECO's database, as in the ECO stage.
set routed 0
for { set attempt 1 } { $attempt <= 4 && !$routed } { incr attempt } {
  write_db $::env(RESULTS_DIR)/6_0_clean_input.odb
  set log $::env(LOG_DIR)/6_0_clean_route_$attempt.log
  set failed [catch { exec env CLEAN_INPUT=$::env(RESULTS_DIR)/6_0_clean_input.odb \
    openroad -exit -no_init -threads $::env(NUM_CORES) [file join $flow_dir eco_clean_route.tcl] > $log 2>@1 }]
  puts [exec tail -n 20 $log]
  if { !$failed } {
    set routed 1
    break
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
    if { [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    spm_eco_guide $net
  }
}
if { !$routed } {
  utl::error FLW 1018 "The last route failed in every attempt."
}
utl::info FLW 1008 [format "Route with ordinary trunk wires took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
