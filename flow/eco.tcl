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

# Repairs, when asked for
# ECO_REPAIR=1 buffers ports and fixes hold at the fast corner; ECO_SKEW=1 lifts
# early clock groups at the slow corner. Each needs one corner's Liberty and
# the routed wires' parasitics, so a run does one of them.
set repair [expr { [info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) }]
set skew [expr { [info exists ::env(ECO_SKEW)] && $::env(ECO_SKEW) }]
if { !$repair && !$skew } {
  write_db $::env(ECO_OUTPUT)
  exit
}
if { $repair && $skew } {
  utl::error FLW 965 "Set one of ECO_REPAIR and ECO_SKEW for a run."
}
check_load_liberty [expr { $repair ? "FF" : "SS" }]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $check_platform/rcx_patterns.rules
write_spef $::env(ECO_REPORTS)/eco_start.spef
read_spef $::env(ECO_REPORTS)/eco_start.spef
set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]

# Edits as {kind iterm count}: a buffer chain after an output, or one buffer before an input pin or port
set edits {}

# Ports that meet logic without a buffer
if { $repair } {
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$port getIoType] != "INPUT" } {
      continue
    }
    # The scan controls are held constant in each mode, so they never switch.
    if { [$port getName] in {scan_en scan_mode} } {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if { [spm_rules_kind [[$iterm getInst] getMaster]] != "buffer" } {
        set bare 1
      }
    }
    if { $bare } {
      lappend edits [list port $port 1]
    }
  }
  utl::info FLW 966 "Input ports without a buffer: [llength $edits]"
}

# Hold misses at the fast corner, with the SDC's derates and uncertainty
if { $repair } {
  set margin 3.0
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
    set pin [sta::sta_to_db_pin [get_property $path endpoint]]
    if { $pin == "NULL" } {
      continue
    }
    lappend edits [list input $pin 1]
    incr count
  }
  utl::info FLW 967 "Endpoints within $margin ps of a hold miss at the fast corner: $count"
}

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
if { $skew } {
  unset_timing_derate
  set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set window 70.0
  set step 15.0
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
        lappend edits [list output $driver $buffers]
        incr count $buffers
      }
    }
    utl::info FLW 962 [format "%s: latency %.1f to %.1f ps at the slow corner, %d buffers to lift the early groups" \
      $clock $earliest $latest $count]
  }
}

if { [llength $edits] == 0 } {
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

# Place a new buffer between a net and one pin or port, or after an output
proc spm_eco_buffer { master name x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master "eco_buffer_$name"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

set index 0
set touched {}
set clock_nets {}
set core [$block getCoreArea]
foreach edit $edits {
  lassign $edit kind object count
  if { $kind == "output" } {
    # Buffers after the driver, in front of its whole net
    set output $object
    set net [$output getNet]
    lappend touched $net
    lassign [[$output getInst] getLocation] x y
    for { set k 0 } { $k < $count } { incr k } {
      set buffer [spm_eco_buffer $buffer_master $index $x $y]
      set middle [odb::dbNet_create $block "eco_net_$index"]
      $middle setSigType [$net getSigType]
      lappend clock_nets $middle
      $output disconnect
      $output connect $middle
      [$buffer findITerm A] connect $middle
      [$buffer findITerm Y] connect $net
      set output [$buffer findITerm Y]
      incr index
    }
  } elseif { $kind == "input" } {
    # One buffer in front of an input pin
    set pin $object
    set net [$pin getNet]
    lappend touched $net
    lassign [[$pin getInst] getLocation] x y
    set buffer [spm_eco_buffer $buffer_master $index $x $y]
    set fed [odb::dbNet_create $block "eco_net_$index"]
    $pin disconnect
    $pin connect $fed
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $fed
    incr index
  } else {
    # One buffer between an input port and all its loads
    set port $object
    set net [$port getNet]
    lappend touched $net
    set box [$port getBBox]
    set x [expr { max([$core xMin], min([$core xMax] - [$buffer_master getWidth], [$box xMin])) }]
    set y [expr { max([$core yMin], min([$core yMax] - [$buffer_master getHeight], [$box yMin])) }]
    set buffer [spm_eco_buffer $buffer_master $index $x $y]
    set port_net [odb::dbNet_create $block "eco_port_net_$index"]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    lappend touched $port_net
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

# Clock nets between a driver and its lifting buffers relay the clock, so they take the trunk rule
foreach net $clock_nets {
  if { [$net getSigType] == "CLOCK" } {
    assign_ndr -ndr spm_clock_trunk -net [$net getName]
  }
}

# Route the touched nets again
# Six iterations, as in the flow: the markers between abutted banks never clear.
foreach net $touched {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -droute_end_iter 6 -verbose 1
utl::info FLW 963 "ECO: $index buffers, [llength $touched] nets routed again"

# Fill and supplies
filler_placement [concat {*}[lmap vt {L R SL} { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
global_connect
if { [catch { check_placement -verbose } message] } {
  utl::error FLW 964 "check_placement fails after the ECO: $message"
}
write_db $::env(ECO_OUTPUT)
