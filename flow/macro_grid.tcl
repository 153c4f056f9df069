# Macro grid

proc spm_gcd { a b } {
  while { $b != 0 } {
    set t $b
    set b [expr { $a % $b }]
    set a $t
  }
  return $a
}

# Round a coordinate in DBU to a grid that starts at an origin
proc spm_snap { value origin step direction } {
  set steps [expr { ($value - $origin) / double($step) }]
  if { $direction == "down" } {
    set steps [expr { floor($steps + 1e-9) }]
  } else {
    set steps [expr { ceil($steps - 1e-9) }]
  }
  return [expr { $origin + int($steps) * $step }]
}

# Distance from a master's pins on one layer to its bottom or top edge
proc spm_pin_edge_distance { master layer edge } {
  set nearest [$master getHeight]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [$box getTechLayer] != $layer } {
          continue
        }
        if { $edge == "bottom" } {
          set distance [$box yMin]
        } else {
          set distance [expr { [$master getHeight] - [$box yMax] }]
        }
        set nearest [expr { min($nearest, $distance) }]
      }
    }
  }
  return $nearest
}

# Gap between a macro and the one stacked on it
# Each macro obstructs its whole outline on the pin layer, which counts as wide
# metal, so a pin of either macro needs the wide spacing to the other's outline.
# The gap is a whole number of tracks so that the upper macro's pins stay on track.
proc spm_stack_gap { lower upper layer_name } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set wide [expr { max([$lower getWidth], [$lower getHeight], [$upper getWidth], [$upper getHeight]) }]
  set spacing [$layer getSpacing $wide 0]
  set nearest [expr { min([spm_pin_edge_distance $lower $layer top], [spm_pin_edge_distance $upper $layer bottom]) }]
  set pitch [$layer getPitch]
  set gap [expr { max(0, $spacing - $nearest) }]
  return [expr { int(ceil(double($gap) / $pitch)) * $pitch }]
}
