# Setup slack of the half-cycle paths around the SRAM input registers

# DATABASE is a routed database and SPEF its slow-corner parasitics. Without
# SPEF the wires are estimated from placement.
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty SS

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set source "routed wires of $::env(SPEF)"
} else {
  source $check_platform/setRC.tcl
  estimate_parasitics -placement
  set source "wires estimated from placement"
}
set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]

# Falling-edge registers
set falling [all_registers -fall_clock [get_clocks clk_core] -edge_triggered]
if {[llength $falling] == 0} {
  puts "half_cycle_slack: FAIL, no falling-edge register found"
  exit 1
}

# Worst path of each half
proc worst_setup {name args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    puts "half_cycle_slack: FAIL, no $name path found"
    exit 1
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "half_cycle_slack: %s %.2f ps, %s to %s" $name $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

puts "half_cycle_slack: [llength $falling] falling-edge registers, $source"
set into [worst_setup high_phase -to [all_registers -fall_clock [get_clocks clk_core] -edge_triggered -data_pins]]
set out_of [worst_setup low_phase -from [all_registers -fall_clock [get_clocks clk_core] -edge_triggered -clock_pins]]
puts [format "half_cycle_slack: high phase at the clk_core pin from %.1f to %.1f ps" [expr {500 - $into}] [expr {500 + $out_of}]]
