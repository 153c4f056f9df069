# Routed wires extracted for the ECO

# The extraction runs in a session of its own. Run in the ECO's session, it
# left the wires so that the detailed router then reported about 727,000
# markers on an unchanged database (runs/eco_repair_attempt.rst).
read_db $::env(EXTRACT_DATABASE)

# Give the cuts the platform's resistance, in ohms
# The technology LEF leaves them at zero.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $stream] "\n"] {
  if { [regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut resistance] } {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr { $resistance * 1000 }]
  }
}
close $stream

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
