# Hand-off views

# Without CORNER the script writes the layout views, the constraints and the
# parasitics, then runs itself once a corner for the timing views.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set views [file normalize $::env(VIEWS)]
set model_sdc [file join $views spm_func_model.sdc]
file mkdir $views

source [file join $root checks load.tcl]
source [file join $root flow rules.tcl]
source [file join $root flow abstract.tcl]

if {![info exists ::env(CORNER)]} {
  check_load_database $::env(DATABASE)

  # Layout and netlist
  exec cp -L $::env(GDS) [file join $views spm.gds]
  exec cp -L $::env(NETLIST) [file join $views spm.v]

  # Abstract
  spm_abstract_write [file join $views spm.lef]

  # Constraints of each mode
  foreach mode {func shift} {
    file copy -force [file join $root constraints spm_$mode.sdc] [file join $views spm_$mode.sdc]
  }

  # Functional constraints for the timing views, without the driving cell
  # write_timing_model would count the input driver into every arc of the view.
  set stream [open [file join $root constraints spm_func.sdc] r]
  set lines [split [read $stream] \n]
  close $stream
  set kept {}
  set removed 0
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "views: set_driving_cell continues on the next line, which this copy cannot follow"
      }
      incr removed
      continue
    }
    if {[regexp {^[^#]*set_driving_cell} $line]} {
      error "views: set_driving_cell inside another command: $line"
    }
    lappend kept $line
  }
  set stream [open $model_sdc w]
  puts $stream "# Written by flow/views.tcl from constraints/spm_func.sdc without set_driving_cell"
  puts -nonewline $stream [join $kept \n]
  close $stream
  puts "views: $model_sdc written, $removed set_driving_cell lines left out"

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
  puts $stream "Views of the block spm, written by flow/views.tcl from [file normalize $::env(DATABASE)]."
  puts $stream ""
  puts $stream "spm.gds              layout, a copy of the flow's GDS"
  puts $stream "spm.lef              abstract, M1 to M7 obstructed except the reserved M6 and M7 tracks"
  puts $stream "spm.v                netlist of the routed database"
  puts $stream "spm_SS/TT/FF.lib     timing views, one session a corner"
  puts $stream "spm_SS/TT/FF.spef    parasitics"
  puts $stream "spm_func.sdc         functional constraints"
  puts $stream "spm_shift.sdc        scan shift constraints"
  puts $stream "spm_func_model.sdc   the functional constraints without set_driving_cell, from which the timing views were written"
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
  puts $stream "The SDC files source /opt/signoff/sdc.tcl for at_mean_arrival, which sets the port delays"
  puts $stream "from the mean clock arrival of the registers. Define that procedure before you read them elsewhere."
  close $stream

  # Timing views, one corner a session
  set failed 0
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -exit -threads 4 $script >@ stdout 2>@ stderr} message]} {
      puts "views: $corner failed: $message"
      set failed 1
    }
  }
  unset ::env(CORNER)
  exit $failed
}

set corner $::env(CORNER)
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

# Functional constraints with the tree built
set ::clock_tree_built 1
read_sdc $model_sdc

# Timing view
write_timing_model -library_name spm_$corner [file join $views spm_$corner.lib]
puts "views: $corner written"
