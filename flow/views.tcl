# Hand-off views

# Without CORNER the script writes the layout views and the parasitics, then
# runs itself for each corner and PART: the constraints of each mode, the
# earliest outputs and the timing view.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set views [file normalize $::env(VIEWS)]
set corners {SS TT FF}
file mkdir $views

source [file join $root checks load.tcl]
source [file join $root flow rules.tcl]
source [file join $root flow abstract.tcl]

# Output ports by interface, for the earliest output of each
set output_interfaces {
  command clk_core {cmd_ready}
  result  clk_core {res_data[*] res_valid}
  apb     pclk     {apb_prdata[*] apb_pready apb_pslverr}
}

if {![info exists ::env(CORNER)]} {
  check_load_database $::env(DATABASE)

  # Layout and netlist
  exec cp -L $::env(GDS) [file join $views spm.gds]
  exec cp -L $::env(NETLIST) [file join $views spm.v]

  # Abstract
  spm_abstract_write [file join $views spm.lef]

  # Parasitics
  # The kit's extraction rules hold one model, so one extraction serves every corner.
  set rules $check_platform/rcx_patterns.rules
  set models [llength [regexp -all -inline -line {^DensityModel\s} [exec cat $rules]]]
  if {$models != 1} {
    error "views: $rules holds $models models, so each corner needs its own -ext_model_index"
  }

  # Via resistance from the kit
  # The technology LEF gives the cuts none, and the flow's database has them only
  # because its stages read setRC.tcl. That file gives kilohms a cut, as the kit's Liberty does.
  set stream [open $check_platform/setRC.tcl r]
  set cuts 0
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
      incr cuts
    }
  }
  close $stream
  if {$cuts == 0} {
    error "views: no via resistance in $check_platform/setRC.tcl"
  }
  puts "views: resistance of $cuts cut layers from setRC.tcl"

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef [file join $views spm_SS.spef]
  file copy -force [file join $views spm_SS.spef] [file join $views spm_TT.spef]
  file copy -force [file join $views spm_SS.spef] [file join $views spm_FF.spef]

  # Notes for the integrator
  set die [[ord::get_db_block] getDieArea]
  set stream [open [file join $views README.txt] w]
  puts $stream "Views of the block spm, written by flow/views.tcl from the routed database [file tail $::env(DATABASE)]."
  puts $stream ""
  puts $stream "spm.gds                    layout, a copy of the flow's GDS"
  puts $stream "spm.lef                    abstract, M1 to M7 obstructed except the reserved M6 and M7 tracks"
  puts $stream "spm.v                      netlist of the routed database"
  puts $stream "spm_SS/TT/FF.lib           timing views, one session a corner"
  puts $stream "spm_SS/TT/FF.spef          parasitics"
  puts $stream "spm_func_SS/TT/FF.sdc      functional constraints at each corner"
  puts $stream "spm_shift_SS/TT/FF.sdc     scan shift constraints at each corner"
  puts $stream "spm_func_model_SS/TT/FF.sdc  the functional constraints without set_driving_cell, from which the timing views were written"
  puts $stream "spm_output_early.txt       earliest clock-to-output arrival of each output interface at each corner"
  puts $stream ""
  puts $stream "The die is [spm_rules_microns [$die dx]] x [spm_rules_microns [$die dy]] um with its origin at the lower left corner."
  puts $stream ""
  puts $stream "The SRAM macros (fakeram_256x64, fakeram_256x128, fakeram7_256x32) are empty stubs in the"
  puts $stream "kit's GDS, so spm.gds holds only their cell names. Merge their layouts before tape-out."
  puts $stream ""
  puts $stream "The kit's extraction rules have one model, so spm_SS.spef, spm_TT.spef and spm_FF.spef are one"
  puts $stream "extraction and differ only in name. Via resistance comes from the kit's setRC.tcl."
  puts $stream ""
  puts $stream "The SRAMs' Liberty has one typical view, which every corner's timing view uses. Figures that"
  puts $stream "rest on it are estimates."
  puts $stream ""
  puts $stream "The SDC files are plain SDC, written by write_sdc on the routed database with the clock tree"
  puts $stream "built. Every port delay counts from the clock arrival at one register, named by -reference_pin,"
  puts $stream "whose arrival is nearest the mean of all the registers of its clock at that corner. That register"
  puts $stream "differs between corners and modes, so each corner has its own file. Read the file of the corner"
  puts $stream "that you time, with propagated clocks and the parasitics of spm.v."
  puts $stream ""
  puts $stream "The timing views give VDD and VSS as supply pins (pg_pin), with the corner's voltage in"
  puts $stream "voltage_map. Each output has one clock-to-output arc, from its latest path. The earliest arrival"
  puts $stream "is in spm_output_early.txt."
  close $stream

  # Constraints and timing views, one session each
  set failed 0
  foreach corner $corners {
    foreach part {func shift early model} {
      set ::env(CORNER) $corner
      set ::env(PART) $part
      if {[catch {exec openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr} message]} {
        puts "views: $corner $part failed: $message"
        set failed 1
      }
    }
  }
  unset ::env(CORNER) ::env(PART)

  # Earliest outputs of every corner in one table
  set rows {}
  foreach corner $corners {
    set partial [file join $views spm_output_early_$corner.part]
    if {![file exists $partial]} {
      puts "views: no earliest outputs at $corner"
      set failed 1
      continue
    }
    set stream [open $partial r]
    while {[gets $stream line] >= 0} {
      lassign [split $line \t] interface clock port arrival
      dict set rows $interface clock $clock
      dict set rows $interface $corner [list $port $arrival]
    }
    close $stream
    file delete $partial
  }
  set stream [open [file join $views spm_output_early.txt] w]
  puts $stream "Earliest clock-to-output arrival of each output interface, in ps from the clock edge at the"
  puts $stream "block's clock pin, from flat timing of the routed database (spm.v with the SPEF of the corner,"
  puts $stream "spm_func_model_CORNER.sdc, propagated clocks, 5 fF on every output), without clock uncertainty"
  puts $stream "or derate, as the timing views count them. The port is the one that reaches the figure."
  puts $stream ""
  puts $stream [string trimright [format "%-10s %-10s %-22s %-22s %-22s" interface clock {*}[lmap corner $corners {format "%s (ps, port)" $corner}]]]
  dict for {interface row} $rows {
    set cells {}
    foreach corner $corners {
      if {[dict exists $row $corner]} {
        lassign [dict get $row $corner] port arrival
        lappend cells [format "%7.1f %-14s" $arrival $port]
      } else {
        lappend cells [format "%7s %-14s" - -]
      }
    }
    puts $stream [string trimright [format "%-10s %-10s %-22s %-22s %-22s" $interface [dict get $row clock] {*}$cells]]
  }
  close $stream
  puts "views: [file join $views spm_output_early.txt] written"
  exit $failed
}

set corner $::env(CORNER)
set part $::env(PART)
check_load_database $::env(DATABASE)
check_load_liberty $corner
read_spef [file join $views spm_$corner.spef]

# Check that one corner is loaded
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  set name [$library name]
  if {![string match *_${corner}_* $name] && ![string match fakeram* $name]} {
    error "views: $name is loaded in the $corner session"
  }
}
$libraries finish
if {[llength [sta::scenes]] != 1} {
  error "views: [llength [sta::scenes]] scenes in the $corner session"
}

# Complete SDC commands of a file, with continued lines joined
proc views_sdc_commands {path} {
  set stream [open $path r]
  set commands {}
  set command ""
  while {[gets $stream line] >= 0} {
    append command $line \n
    if {[info complete $command] && [string index [string trimright $line] end] ne "\\"} {
      lappend commands [string trimright $command \n]
      set command ""
    }
  }
  close $stream
  if {[string trim $command] ne ""} {
    error "views: $path ends inside a command"
  }
  return $commands
}

proc views_write_commands {path title commands} {
  set stream [open $path w]
  puts $stream "# $title"
  puts $stream [join $commands \n]
  close $stream
  puts "views: $path written, [llength $commands] commands"
}

# Constraints of a mode
# The repository's SDC measures the port budgets from the registers' mean clock
# arrival through at_mean_arrival, which needs the sign-off's Tcl. write_sdc turns
# each budget into a plain delay against the register that the procedure picks
# at this corner, named by -reference_pin.
if {$part in {func shift}} {
  set mode_names {func "functional mode" shift "scan shift mode"}
  set ::clock_tree_built 1
  read_sdc [file join $root constraints spm_$part.sdc]
  set written [file join $views spm_${part}_$corner.written]
  write_sdc -no_timestamp $written
  set commands [views_sdc_commands $written]
  file delete $written
  views_write_commands [file join $views spm_${part}_$corner.sdc] \
    "Irkut-SPM [dict get $mode_names $part] at $corner, written by write_sdc from constraints/spm_$part.sdc" $commands

  # Functional constraints for the timing view, without the driving cell
  # write_timing_model would count the input driver into every arc of the view.
  if {$part eq "func"} {
    set kept [lsearch -all -inline -not -regexp $commands {^\s*set_driving_cell\s}]
    if {[llength $kept] == [llength $commands]} {
      error "views: write_sdc wrote no set_driving_cell at $corner"
    }
    views_write_commands [file join $views spm_func_model_$corner.sdc] \
      "Irkut-SPM functional mode at $corner without set_driving_cell, from which spm_$corner.lib is written" $kept
  }
  exit 0
}

# Functional constraints without the driving cell
read_sdc [file join $views spm_func_model_$corner.sdc]

# Earliest output of each interface
# The view keeps the late clock-to-output arc only. The early arrival is read
# from flat timing without uncertainty and derate, in a session of its own,
# because write_timing_model counts the derate into its output arcs and leaves
# other loads on the outputs.
if {$part eq "early"} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  unset_timing_derate
  set lines {}
  foreach {interface clock ports} $output_interfaces {
    set earliest {}
    foreach port [get_ports $ports] {
      set ends [find_timing_paths -to $port -path_delay min]
      if {![llength $ends]} {
        # Only a port driven by a tie cell may have no path.
        set masters [lmap iterm [[[[ord::get_db_block] findBTerm [get_full_name $port]] getNet] getITerms] {[[$iterm getInst] getMaster] getName}]
        if {[llength $masters] != 1 || ![string match TIE* [lindex $masters 0]]} {
          error "views: no early path to [get_full_name $port] at $corner"
        }
        puts "views: [get_full_name $port] is driven by [lindex $masters 0], no path"
        continue
      }
      set end [lindex $ends 0]
      if {[get_full_name [get_property $end startpoint_clock]] ne $clock} {
        error "views: the early path to [get_full_name $port] starts on another clock than $clock"
      }
      set arrival [get_property [lindex [get_property $end points] end] arrival]
      if {![llength $earliest] || $arrival < [lindex $earliest 1]} {
        set earliest [list [get_full_name $port] $arrival]
      }
    }
    lappend lines [join [list $interface $clock {*}$earliest] \t]
    puts [format "views: %s earliest output %s at %.1f ps" $interface {*}$earliest]
  }
  set stream [open [file join $views spm_output_early_$corner.part] w]
  puts $stream [join $lines \n]
  close $stream
  exit 0
}

# Timing view
# Without a timing update before it, write_timing_model gives output arcs some
# 15 ps lower at SS. The sourced at_mean_arrival used to update timing here.
report_worst_slack -max
set library [file join $views spm_$corner.lib]
write_timing_model -library_name spm_$corner $library

# Corner voltage from the kit
# The kit's Liberty files of the corner must agree on one nominal voltage.
set voltages {}
foreach path [glob $check_platform/lib/NLDM/asap7sc7p5t_*_${corner}_nldm_*] {
  set stream [open $path rb]
  if {[file extension $path] eq ".gz"} {
    zlib push gunzip $stream
  }
  set head [read $stream 20000]
  close $stream
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)\s*;} $head -> voltage]} {
    error "views: no nom_voltage in $path"
  }
  dict set voltages [expr {double($voltage)}] [file tail $path]
}
if {[dict size $voltages] != 1} {
  error "views: the kit's $corner Liberty files give nominal voltages [dict keys $voltages]"
}
set voltage [lindex [dict keys $voltages] 0]

# Supply pins
# write_timing_model lists the supply ports as input pins. They become pg_pin
# groups with a voltage_map entry each, as the kit's cell libraries have them.
set stream [open $library r]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> model_voltage] || $model_voltage != $voltage} {
  error "views: spm_$corner.lib gives nom_voltage [expr {[info exists model_voltage] ? $model_voltage : "none"}], the kit $voltage"
}
set maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} continue
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0.0}]
  set pattern "\n(\\s*)pin\\(\"$name\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
  if {![regexp -indices $pattern $text whole indent]} {
    error "views: spm_$corner.lib has no input pin $name to make a supply pin"
  }
  set indent [string range $text {*}$indent]
  set group "\n${indent}pg_pin(\"$name\") \{\n${indent}  voltage_name : $name;\n${indent}  pg_type : $pg_type;\n${indent}\}"
  set text [string replace $text {*}$whole $group]
  lappend maps "  voltage_map ($name, $level);"
  puts "views: $name is a $pg_type pin at $level V in spm_$corner.lib"
}
if {![llength $maps]} {
  error "views: the database has no supply port"
}
if {![regexp -indices {\n\s*nom_voltage\s*:[^\n]*} $text line]} {
  error "views: no nom_voltage line in spm_$corner.lib"
}
set text "[string range $text 0 [lindex $line 1]]\n[join $maps \n][string range $text [lindex $line 1]+1 end]"
set stream [open $library w]
puts -nonewline $stream $text
close $stream
puts "views: $corner written"
