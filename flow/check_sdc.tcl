# Constraint check on the synthesized netlist

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [file normalize [info script]]] checks.tcl]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/1_synth.odb

# Count the synthesized cells
set cells 0
set macros 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    incr macros
  } else {
    incr cells
  }
}
utl::metric_int "spm__synth__cells" $cells
puts "Synthesized netlist: $cells standard cells and $macros macros"

# The stored 1_synth.sdc was written again by the timer, so read the original.
spm_check_sdc_reads $::env(SPM_SDC)
spm_check_setup
