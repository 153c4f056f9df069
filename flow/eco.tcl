# Routed database ECO

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
source [file join $root checks load.tcl]
source [file join $flow_dir rules.tcl]
source [file join $flow_dir clock_balance.tcl]

check_load_database $::env(ECO_INPUT)
set block [ord::get_db_block]

# Rename nets that share an instance's name
# insert_buffer numbers its buffers and their nets from one counter, so a net
# can take the name of another buffer. Verilog then sees one name twice.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 960 "Nets renamed apart from instances: $renamed"

# Rename nets that carry a port's name but not the port
# Where the chain reorder gave scan_out its own buffer, the old net keeps the
# name scan_out[K] and feeds logic. The Verilog writer would join it to the port.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if { $port != "NULL" && [$port getNet] != $net } {
    $net rename "[string map {[ _ ] {}} $name]_logic"
    incr renamed
  }
}
utl::info FLW 961 "Nets renamed apart from ports: $renamed"

# Skew repair, when ECO_SKEW is 1
# It needs the routed wires' parasitics at the slow corner.
if { ![info exists ::env(ECO_SKEW)] || !$::env(ECO_SKEW) } {
  write_db $::env(ECO_OUTPUT)
  exit
}
check_load_liberty SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $check_platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]
unset_timing_derate

# Register clock pins of a clock, grouped by the output that drives their net
proc spm_eco_groups { clock } {
  set period [get_property [get_clocks $clock] period]
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set latency [spm_balance_latency $pin $period]
    set driver ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if { [$iterm getIoType] == "OUTPUT" } {
        set driver $iterm
      }
    }
    if { $driver == "" } {
      continue
    }
    set name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
    if { [dict exists $groups $name] } {
      lassign [dict get $groups $name] iterm earliest latest
      dict set groups $name [list $iterm [expr { min($earliest, $latency) }] [expr { max($latest, $latency) }]]
    } else {
      dict set groups $name [list $driver $latency $latency]
    }
  }
  return $groups
}

# Lift each early group to the window below the clock's latest register
# The buffers go between the group's driver and its net, so only the leaf net
# is routed again. A buffer is taken as 15 ps, about its delay at the slow
# corner on a short net, and no group is lifted past the latest register.
set window 70.0
set step 15.0
set lifts {}
foreach clock {clk_core pclk} {
  set groups [spm_eco_groups $clock]
  set latest [tcl::mathfunc::max {*}[lmap entry [dict values $groups] { lindex $entry 2 }]]
  set earliest [tcl::mathfunc::min {*}[lmap entry [dict values $groups] { lindex $entry 1 }]]
  set floor [expr { $latest - $window }]
  set count 0
  dict for {name entry} $groups {
    lassign $entry driver group_earliest group_latest
    set lift [expr { min($floor - $group_earliest, $latest - $group_latest) }]
    set buffers [expr { min(int(round($lift / $step)), int(($latest - $group_latest) / $step)) }]
    if { $buffers > 0 } {
      lappend lifts [list $driver $buffers]
      incr count $buffers
    }
  }
  utl::info FLW 962 [format "%s: latency %.1f to %.1f ps at the slow corner, %d buffers to lift the early groups" \
    $clock $earliest $latest $count]
}

if { [llength $lifts] == 0 } {
  write_db $::env(ECO_OUTPUT)
  exit
}

# Free the rows and keep every placed cell where it is
remove_fillers
spm_rules_apply_padding
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "PLACED" } {
    $inst setPlacementStatus LOCKED
  }
}

# Global routing state before the edits
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock [join [spm_rules_trunk_layers] -]
global_route -start_incremental

# Insert the lifting buffers after each early group's driver
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set index 0
set touched {}
set middles {}
foreach lift $lifts {
  lassign $lift output buffers
  set net [$output getNet]
  lappend touched $net
  lassign [[$output getInst] getLocation] x y
  for { set k 0 } { $k < $buffers } { incr k } {
    set buffer [odb::dbInst_create $block $master "clock_skew_buffer_$index"]
    set middle [odb::dbNet_create $block "clock_skew_net_$index"]
    $middle setSigType CLOCK
    lappend middles $middle
    $output disconnect
    $output connect $middle
    [$buffer findITerm A] connect $middle
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [$buffer findITerm Y]
    incr index
  }
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] == "LOCKED" } {
    $inst setPlacementStatus PLACED
  }
}

# The nets between driver and buffers relay the clock, so they take the trunk rule
foreach net $middles {
  assign_ndr -ndr spm_clock_trunk -net [$net getName]
}

# Route the leaf nets again from their new drivers
# Six iterations, as in the flow: the markers between abutted banks never clear.
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 6 -verbose 1
utl::info FLW 963 "Skew repair: $index buffers on [llength $touched] leaf nets"

# Fill and supplies
filler_placement [concat {*}[lmap vt {L R SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
global_connect
if { [catch { check_placement -verbose } message] } {
  utl::error FLW 964 "check_placement fails after the ECO: $message"
}
write_db $::env(ECO_OUTPUT)
