# Registers kept apart in synthesis

# Flat synthesis merges registers whose inputs are equal. It would leave one
# set of falling-edge write-data registers for all sixteen line banks, and one
# position register for all sixteen slices with a fanout of about 2,000. A keep
# mark stops opt_merge, so each macro and each slice keeps its own registers
# and no logic is added.

# Cells of a selection
proc spm_keep_select { selection } {
  set listing [string trim [yosys tee -q -s result.string select -list $selection]]
  if { $listing == "" } {
    return {}
  }
  return [split $listing "\n"]
}

# Instance modules that hold the cells
proc spm_keep_modules { cells } {
  set modules [dict create]
  foreach cell $cells {
    dict set modules [lindex [split $cell /] 0] 1
  }
  return [dict keys $modules]
}

# Mark the cells, and fail unless every expected instance holds some
proc spm_keep_mark { selection expected what } {
  set cells [spm_keep_select $selection]
  set modules [llength [spm_keep_modules $cells]]
  if { $modules != $expected } {
    error "synth_keep: $what found in $modules instances, expected $expected"
  }
  yosys setattr -set keep 1 $selection
  puts "synth_keep: [llength $cells] register cells of $what kept in $modules instances"
}

# Falling-edge input registers of every SRAM wrapper
set macros [llength [spm_keep_select {t:fakeram*}]]
spm_keep_mark {spm_sram_*/t:$dff} $macros "SRAM input registers"

# One-hot position register of every slice
set slices [llength [spm_keep_modules [spm_keep_select {spm_sad_row*/t:$dff}]]]
spm_keep_mark {spm_sad_row*/c:$driver$position_a} $slices "slice position registers"
