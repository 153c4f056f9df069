# SRAM clocks, timing repair and trunk rule after the clock tree

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir checks.tcl]
source [file join $flow_dir scan_chains.tcl]

# Hang each SRAM clock pin on a buffer of its own
# The pin loads a net like forty flops, and on the leaf net of its input
# registers it made that group the latest of the clock. The buffer stands by the
# nearest input register and takes its clock where that register's leaf buffer
# does, so the macro is clocked with the flops around it and the balancing
# treats it as a group of its own.
proc spm_hang_sram_clocks { buffer_cell } {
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
  set master [[ord::get_db] findMaster $buffer_cell]
  set index 0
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
      utl::error FLW 992 "No input register of $name on clk_core to take the clock from."
    }
    lassign $best distance net flop

    # Branch off above the leaf buffer
    set leaf [[spm_scan_driver $net] getInst]
    if { [spm_rules_kind [$leaf getMaster]] == "buffer" } {
      set net [[$leaf findITerm A] getNet]
    }
    set buffer [odb::dbInst_create $block $master sram_clock_buffer_$index]
    set output [odb::dbNet_create $block sram_clock_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $pin connect $output
    $buffer setLocation {*}[$flop getLocation]
    $buffer setPlacementStatus PLACED
    utl::info FLW 993 [format "%s/%s on %s from %s, beside %s, %.1f um away" $name $pin_name [$buffer getName] \
      [$net getName] [$flop getName] [expr { $distance / double([$block getDbUnitsPerMicron]) }]]
    incr index
  }
}
spm_hang_sram_clocks BUFx12f_ASAP7_75t_L

# Propagated clocks for the balancing
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)

source [file join $flow_dir clock_balance.tcl]
spm_rules_apply_padding

# Split trunk nets slower than 60 ps at SS
set inserted [spm_balance_split_trunks 60 BUFx16f_ASAP7_75t_L 4]
utl::info FLW 1163 "Slow trunk nets: $inserted buffers inserted."

# Shorten leaf nets longer than 50 um
lassign [spm_balance_short_leaves 50 BUFx4_ASAP7_75t_L] moved buffered
utl::info FLW 996 "Long leaf nets: $moved leaf buffers moved to their loads, $buffered gate outputs buffered."
detailed_placement

# Lift the early groups of each clock to within 50 ps of its latest register
foreach clock {clk_core pclk} {
  set inserted [spm_balance_clock $clock 50 BUFx2_ASAP7_75t_L]
  utl::info FLW 995 "$clock: $inserted balancing buffers"
}
detailed_placement

# Put flops that share a leaf clock net next to each other on their chain
spm_scan_reorder

# Port budgets count from the built tree, so read the SDC again.
read_sdc $::env(SPM_SDC)

# Free the scan enable for repair
# The repair then sees the shift paths into every SI pin, at the functional
# tree, and fixes their hold. Sign-off holds scan_en by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# Check hold from the reset pins
# In shift the tester drives the resets as synchronous inputs, and their path
# to each synchronizer's first stage is held to the same zero input delay.
unset_path_exceptions -hold -from [get_ports {rst_core_n presetn}]

# Repair setup and hold at both corners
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
