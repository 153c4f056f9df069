# Timing repair of the patched database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patched.odb 6_1_fill.sdc
set_dont_use $::env(DONT_USE_CELLS)
set flow_dir $::env(SPM_ROOT)/flow
source [file join $flow_dir rules.tcl]
source $::env(SPM_ROOT)/eco/patch_place.tcl
set block [ord::get_db_block]
set started [clock seconds]

# Parasitics of the patched wires, extracted in a session of their own
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_patched.spef
}

# Constraints with the tree built, as in the release's ECO
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)
unset_case_analysis [get_ports scan_en]
unset_path_exceptions -hold -from [get_ports {rst_core_n presetn}]
report_worst_slack -max
report_worst_slack -min

# Keep every start cell
# Repair may add buffers in free sites, but resizing a start cell would change
# its footprint and move it, so every cell but the patch's own is dont_touch.
set added_names {}
set stream [open $::env(RESULTS_DIR)/patch_cells.txt]
foreach line [split [read $stream] "\n"] {
  set fields [split $line "\t"]
  if { [lindex $fields 0] == "added" } {
    lappend added_names [lindex $fields 1]
  }
}
close $stream
set_dont_touch [get_cells *]
foreach name $added_names {
  unset_dont_touch [get_cells $name]
}
utl::info FLW 1130 "Start cells kept: [expr { [llength [get_cells *]] - [llength $added_names] }]"
set before [dict create]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
  if { [$inst getName] ni $added_names } {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
}

# Buffer the patch's loads on release drivers
# The plan reuses release nets as inputs of its cones, and one AOI21x1 took 34
# new loads that way (365 ps of slew at SS against 320 ps). repair_design does
# not size a dont_touch driver, and the new loads' wires are not routed yet, so
# a buffer near the new loads drives them wherever a release cell gained four
# or more.
set added_set [dict create]
foreach name $added_names {
  dict set added_set $name 1
}
set load_buffers 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && [dict exists $added_set [[$iterm getInst] getName]] } {
      if { [[$iterm getMTerm] getSigType] == "CLOCK" } {
        set loads {}
        break
      }
      lappend loads $iterm
    }
  }
  if { $driver == "" || [dict exists $added_set [[$driver getInst] getName]] || [llength $loads] < 4 } {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    incr x [expr { ([$box xMin] + [$box xMax]) / 2 / [llength $loads] }]
    incr y [expr { ([$box yMin] + [$box yMax]) / 2 / [llength $loads] }]
  }
  set pins [lmap iterm $loads { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name patch_load_buffer -net_name patch_load_net
  utl::info FLW 1138 "Buffered [llength $loads] patch loads of [$net getName], driven by [[$driver getInst] getName]"
  incr load_buffers
}
utl::info FLW 1139 "Load buffers added: $load_buffers"

# Repair slew and load of the new nets, then setup
repair_design
if { [sta::worst_slack_cmd max] < 0 } {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}

# Repair hold with buffers
# Hold repair only inserts buffers, and it cannot buffer a pin of a dont_touch
# cell (RSZ-3009 on a new flop's scan successor), so the start cells are free
# for this step and their masters are compared after it.
unset_dont_touch [get_cells *]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters $name] && [[$inst getMaster] getName] != [dict get $masters $name] } {
    utl::warn FLW 1136 "Repair changed start cell $name from [dict get $masters $name] to [[$inst getMaster] getName]."
    incr changed
  }
}
if { $changed > 0 } {
  utl::error FLW 1137 "Repair changed $changed start cells."
}

# Clock gate enables, which repair_timing does not take for endpoints
source $::env(SPM_ROOT)/checks/clock_gate_enables.tcl
if { [check_clock_gate_enables 0] > 0 } {
  utl::error FLW 1131 "Clock gate enables miss setup or hold after the repair."
}

# Legalize the repair buffers alone
set buffers {}
foreach inst [$block getInsts] {
  if { ![dict exists $before [$inst getName]] } {
    lappend buffers $inst
  }
}
utl::info FLW 1132 "Repair buffers added: [llength $buffers]"
patch_legalize $buffers
report_worst_slack -max
report_worst_slack -min

# Record the buffers with the patch's cells
set stream [open $::env(RESULTS_DIR)/patch_cells.txt a]
foreach inst $buffers {
  puts $stream "added\t[$inst getName]\t[[$inst getMaster] getName]"
}
close $stream
utl::info FLW 1133 [format "Repair took %.1f minutes" [expr { ([clock seconds] - $started) / 60.0 }]]
write_db $::env(RESULTS_DIR)/6_0_repaired.odb
