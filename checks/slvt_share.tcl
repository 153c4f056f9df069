# SLVT share of the cells

set checks [file dirname [file normalize [info script]]]
source [file join $checks load.tcl]
check_load_database $::env(DATABASE)

# Count standard cells other than filler, decap, tap and end cap
set limit 35.0
set counts [dict create R 0 L 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    puts "check: [$inst getName] has master [$master getName] of no known threshold voltage"
    exit 1
  }
  dict incr counts $flavour
  incr total
}
if {$total == 0} {
  puts "check: the database holds no standard cells"
  exit 1
}

# Compare the share with the limit
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "check: %d cells, RVT %d, LVT %d, SLVT %d, SLVT share %.2f %% (limit %.0f %%)" \
  $total [dict get $counts R] [dict get $counts L] [dict get $counts SL] $share $limit]
if {$share > $limit} {
  puts "check: SLVT share over the limit"
  exit 1
}
puts "check: SLVT share within the limit"
exit 0
