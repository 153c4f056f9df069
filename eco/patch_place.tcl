# Legalization of the ECO's new cells

# Legalize the given cells alone, with the padding rule, and stop if any other
# cell moved. Every other placed cell is locked for the legalizer and placed
# again after it.
proc patch_legalize { cells } {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst $cells {
    dict set new [$inst getName] 1
  }
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if { [dict exists $new [$inst getName]] } {
      continue
    }
    dict set places [$inst getName] [$inst getLocation]
    if { [$inst getPlacementStatus] == "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  spm_rules_apply_padding
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $places $name] && [$inst getLocation] != [dict get $places $name] } {
      utl::warn FLW 1150 "Cell $name moved from [dict get $places $name] to [$inst getLocation]."
      incr moved
    }
  }
  if { $moved > 0 } {
    utl::error FLW 1151 "$moved cells outside the ECO's own moved in its legalization."
  }
  utl::info FLW 1152 "Legalized [llength $cells] cells, every other cell in place."
}
