# RTL hierarchy of the flat netlist

# The front end gives every instance body a module of its own, named
# MODULE$spm.PATH, in the elaborated design that synthesis starts from. The flat
# netlist keeps PATH as the prefix of each cell's name, so this table tells
# which RTL module a cell came from.
proc spm_hierarchy_read { } {
  global spm_hierarchy
  if { [info exists spm_hierarchy] } {
    return
  }
  set elaborated $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
  if { ![file exists $elaborated] } {
    utl::error FLW 910 "Elaborated design $elaborated is missing, so the RTL hierarchy is unknown."
  }
  set spm_hierarchy [dict create]
  set stream [open $elaborated r]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^module \\([A-Za-z0-9_]+)\$spm\.(\S+)$} $line -> module path] } {
      dict lappend spm_hierarchy $module $path
    }
  }
  close $stream
  if { [dict size $spm_hierarchy] == 0 } {
    utl::error FLW 911 "No instance paths found in $elaborated."
  }
}

# Instance paths of an RTL module
proc spm_instances_of { module } {
  global spm_hierarchy
  spm_hierarchy_read
  if { ![dict exists $spm_hierarchy $module] } {
    return {}
  }
  return [dict get $spm_hierarchy $module]
}

# Innermost instance path of a module that holds a cell
proc spm_enclosing { cell_name module } {
  set best ""
  foreach path [spm_instances_of $module] {
    if { [string first "$path." $cell_name] == 0 && [string length $path] > [string length $best] } {
      set best $path
    }
  }
  return $best
}
