# SRAM clocks, timing repair and trunk rule after the clock tree

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir scan_chains.tcl]

# Hang each SRAM clock pin on the leaf net of its own input registers
# Those falling-edge registers stand beside the macro on the ungated clock, so
# the macro is clocked with the flops around it.
proc spm_hang_sram_clocks { } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach entry $::spm_sram_clocks {
    set name [lindex $entry 0]
    dict set registers [string range $name 0 [string last . $name]] {}
  }
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] findMTerm SI] == "NULL" } {
      continue
    }
    set name [$inst getName]
    foreach prefix [dict keys $registers] {
      if { [string first $prefix $name] == 0 } {
        dict lappend registers $prefix $inst
      }
    }
  }
  foreach entry $::spm_sram_clocks {
    lassign $entry name pin_name
    set inst [$block findInst $name]
    set pin [$inst findITerm $pin_name]
    set pin_box [$pin getBBox]
    set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
    set y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    set best ""
    foreach flop [dict get $registers [string range $name 0 [string last . $name]]] {
      set net [[$flop findITerm CLK] getNet]
      if { [spm_scan_clock_root $net] != "clk_core" } {
        continue
      }
      lassign [spm_scan_center $flop] flop_x flop_y
      set distance [expr { abs($flop_x - $x) + abs($flop_y - $y) }]
      if { $best == "" || $distance < [lindex $best 0] } {
        set best [list $distance $net $flop]
      }
    }
    if { $best == "" } {
      utl::error FLW 992 "No input register of $name on clk_core to share a leaf net with."
    }
    lassign $best distance net flop
    $pin connect $net
    utl::info FLW 993 [format "%s/%s on %s with %s, %.1f um away" $name $pin_name [$net getName] [$flop getName] \
      [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
  }
}
spm_hang_sram_clocks

# Port budgets count from the built tree, so read the SDC again.
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)

# Free the scan enable for repair
# The repair then sees the shift paths into every SI pin, at the functional
# tree, and fixes their hold. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Repair setup and hold at both corners
spm_rules_apply_padding
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# Double spacing and M5 to M6 on the trunk nets
spm_rules_apply_trunk_rule

spm_check_reserved_tracks
spm_scan_check $::env(RESULTS_DIR)/scan_chains.tsv
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
spm_report_slack
