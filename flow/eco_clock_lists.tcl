# Clock pins for the clock ECO at one corner

# Each corner runs in a session of its own, so that one corner's Liberty and
# parasitics are loaded, as in sign-off. OUTPUT gets one line per finding:
# "slew INSTANCE PIN SLEW" for a register or SRAM clock pin over SLEW_LIMIT, and
# "late CELL" for a clock buffer whose every sink is late enough to need it
# faster and early enough to stay above the earliest sink.
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir .. checks load.tcl]
source [file join $flow_dir rules.tcl]
check_load_database $::env(DATABASE)
check_load_liberty $::env(CORNER)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SPM_SDC)
unset_timing_derate
set block [ord::get_db_block]
set lines {}

# Active edge of a register clock pin
proc spm_clock_active_edge { pin } {
  set cell [get_property [get_cells -of_objects $pin] liberty_cell]
  foreach arcs [$cell timing_arc_sets] {
    if { [$arcs role] eq "Reg Clk to Q" } {
      return [[lindex [$arcs timing_arcs] 0] from_edge_name]
    }
  }
  return rise
}

# Sink latencies of clk_core, falling-edge sinks half a period back
set period [get_property [get_clocks clk_core] period]
set latency [dict create]
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
  set edge [spm_clock_active_edge $pin]
  set offset [expr { $edge eq "fall" ? $period / 2.0 : 0.0 }]
  dict set latency [get_full_name $pin] [expr { [get_property $pin arrival_max_$edge] - $offset }]
}
if { [dict size $latency] == 0 } {
  puts "eco_clock_lists: no clk_core sink at $::env(CORNER)"
  exit 1
}
set earliest [tcl::mathfunc::min {*}[dict values $latency]]
set latest [tcl::mathfunc::max {*}[dict values $latency]]
puts [format "eco_clock_lists: %s clk_core sinks %.1f to %.1f ps, skew %.1f ps" $::env(CORNER) $earliest $latest [expr { $latest - $earliest }]]

# Sink latencies below a clock cell
proc spm_clock_below { inst } {
  global latency
  set values {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { [$load isOutputSignal] } {
        continue
      }
      set load_inst [$load getInst]
      set name [string map {\\ ""} "[$load_inst getName]/[[$load getMTerm] getName]"]
      if { [dict exists $latency $name] } {
        lappend values [dict get $latency $name]
      } elseif { [spm_rules_kind [$load_inst getMaster]] in {buffer inverter clock_gate} } {
        lappend values {*}[spm_clock_below $load_inst]
      }
    }
  }
  return $values
}

# Late clock buffers
# A buffer is made faster only if every sink below it is above the skew target
# window's floor by GUARD, so the earliest sink of the domain never moves.
if { [info exists ::env(SKEW_TARGET)] } {
  foreach inst [$block getInsts] {
    if { [spm_rules_kind [$inst getMaster]] ne "buffer" } {
      continue
    }
    set nets [lmap iterm [$inst getITerms] { expr { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" ? [$iterm getNet] : [continue] } }]
    if { [llength $nets] != 1 || [[lindex $nets 0] getSigType] ne "CLOCK" } {
      continue
    }
    set below [spm_clock_below $inst]
    if { ![llength $below] } {
      continue
    }
    if { [tcl::mathfunc::max {*}$below] > $earliest + $::env(SKEW_TARGET)
         && [tcl::mathfunc::min {*}$below] > $earliest + $::env(SKEW_GUARD) } {
      lappend lines [list late [$inst getName]]
    }
  }
}

# Register and SRAM clock pins over the slew limit
# Sign-off judges the clock slew at these sinks.
if { [info exists ::env(SLEW_LIMIT)] } {
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] || [spm_rules_kind [[$iterm getInst] getMaster]] in {buffer inverter clock_gate} } {
        continue
      }
      set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set pin [get_pins -quiet $name]
      if { $pin eq "" } {
        puts "eco_clock_lists: no timing pin for $name"
        exit 1
      }
      set slew [get_property $pin slew_max]
      if { $slew > $::env(SLEW_LIMIT) } {
        lappend lines [list slew [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
        puts [format "eco_clock_lists: %s %s slew %.1f ps" $::env(CORNER) $name $slew]
      }
    }
  }
}

set stream [open $::env(OUTPUT) w]
puts -nonewline $stream [join $lines \n]
close $stream
puts "eco_clock_lists: $::env(CORNER) [llength $lines] findings in $::env(OUTPUT)"
