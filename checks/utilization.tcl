# Core utilization

set checks [file dirname [file normalize [info script]]]
source [file join $checks load.tcl]

# Cells, taps and macros over the core, without filler and decap
proc measure {block} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] \
    [expr {100 * $area / (double([$core dx]) * [$core dy])}]]
}

# Floorplan before growth, held to the target
set target 52.0
set tolerance 1.0
check_load_database $::env(FLOORPLAN_DATABASE)
set floorplan [measure [ord::get_db_block]]
set floorplan_utilization [lindex $floorplan end]
puts [format "check: floorplan utilization %.2f %% (target %.0f %% within %.1f)" $floorplan_utilization $target $tolerance]
set failed [expr {abs($floorplan_utilization - $target) > $tolerance}]

# Final database on the same core, for the growth
if {[info exists ::env(DATABASE)]} {
  puts "check: reading $::env(DATABASE)"
  set final_db [odb::dbDatabase_create]
  odb::read_db $final_db $::env(DATABASE)
  set final [measure [[$final_db getChip] getBlock]]
  puts [format "check: final utilization %.2f %%, growth %.2f points" [lindex $final end] \
    [expr {[lindex $final end] - $floorplan_utilization}]]
  if {[lrange $final 0 3] ne [lrange $floorplan 0 3]} {
    puts "check: the core changed from [lrange $floorplan 0 3] to [lrange $final 0 3]"
    set failed 1
  }
}
if {$failed} {
  puts "check: utilization target missed"
  exit 1
}
puts "check: utilization target met"
exit 0
