# Hand-off views

# One corner a session, since with several corners loaded the fast view takes
# the slow clock-to-output. With no CORNER set, the script writes the abstract
# and runs itself once for each corner.
set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set output $::env(VIEWS)
file mkdir $output

if {![info exists ::env(CORNER)]} {
  source [file join $root checks load.tcl]
  check_load_database $::env(DATABASE)

  # Abstract for placement at the top
  write_abstract_lef -bloat_occupied_layers [file join $output spm.lef]

  # Netlist and constraints
  exec cp -L $::env(NETLIST) [file join $output spm.v]
  foreach mode {func shift} {
    file copy -force [file join $root constraints spm_$mode.sdc] [file join $output spm_$mode.sdc]
  }

  # Timing views and parasitics of each corner
  set failed 0
  foreach corner {SS TT FF} {
    set ::env(CORNER) $corner
    if {[catch {exec openroad -no_init -exit $script >@ stdout 2>@ stderr}]} {
      set failed 1
    }
  }
  exit $failed
}

set corner $::env(CORNER)
source [file join $root checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty $corner

# Extract the corner's parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $check_platform/rcx_patterns.rules
write_spef [file join $output spm_$corner.spef]
read_spef [file join $output spm_$corner.spef]

# Read the functional constraints with the tree built
# The input ports' driving cell would be counted into every arc of the view,
# so the inputs get an ideal transition instead; the integrator's netlist drives them.
set ::clock_tree_built 1
read_sdc [file join $root constraints spm_func.sdc]
set_input_transition 0 [all_inputs]

# Liberty view
write_timing_model -library_name spm_$corner [file join $output spm_$corner.lib]
puts "views: $corner written"
