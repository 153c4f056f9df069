# Block abstract

# write_abstract_lef with -bloat_occupied_layers covers every layer, the
# reserved tracks and the M9 supply pins too. Its pins and its M1 to M5
# obstructions are kept, and M6 to M9 are written again from the database.

proc spm_abstract_rect {xlo ylo xhi yhi} {
  return "     RECT  [spm_rules_microns $xlo] [spm_rules_microns $ylo] [spm_rules_microns $xhi] [spm_rules_microns $yhi] ;"
}

# Obstruction of a reserved layer, open in a band around every reserved track
proc spm_abstract_reserved_rects {layer_name} {
  set die [[spm_rules_block] getDieArea]
  set layer [spm_rules_layer $layer_name]
  set clearance [spm_rules_reserved_clearance_dbu $layer_name]
  set horizontal [string equal [$layer getDirection] HORIZONTAL]
  if {$horizontal} {
    set low [$die yMin]
    set high [$die yMax]
  } else {
    set low [$die xMin]
    set high [$die xMax]
  }
  set rects {}
  set bands {}
  foreach centre [spm_rules_reserved_dbu $layer_name] {
    lappend bands [list [expr {$centre - $clearance}] [expr {$centre + $clearance}]]
  }
  lappend bands [list $high $high]
  foreach band $bands {
    lassign $band band_low band_high
    if {$band_low > $low} {
      if {$horizontal} {
        lappend rects [spm_abstract_rect [$die xMin] $low [$die xMax] $band_low]
      } else {
        lappend rects [spm_abstract_rect $low [$die yMin] $band_low [$die yMax]]
      }
    }
    set low $band_high
  }
  return $rects
}

# Supply shapes on a layer: straps, and via pads
proc spm_abstract_supply_boxes {layer_name} {
  set straps {}
  set pads {}
  foreach net [[spm_rules_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach box [spm_rules_wire_boxes $net] {
      if {[lindex $box 0] eq $layer_name} {
        lappend pads [lrange $box 1 end]
      }
    }
  }
  return [list $straps $pads]
}

# Boxes that lie in none of the covers
proc spm_abstract_uncovered {boxes covers} {
  set outside {}
  foreach box $boxes {
    lassign $box xlo ylo xhi yhi
    set inside 0
    foreach cover $covers {
      lassign $cover cxlo cylo cxhi cyhi
      if {$xlo >= $cxlo && $ylo >= $cylo && $xhi <= $cxhi && $yhi <= $cyhi} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      lappend outside $box
    }
  }
  return $outside
}

# Supply pin shapes on a layer
proc spm_abstract_pin_boxes {layer_name} {
  set boxes {}
  foreach bterm [[spm_rules_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach box [spm_rules_pin_boxes $bterm] {
      if {[lindex $box 0] eq $layer_name} {
        lappend boxes [lrange $box 1 end]
      }
    }
  }
  return $boxes
}

# Numbers of a RECT line, in database units
proc spm_abstract_rect_dbu {line} {
  if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> xlo ylo xhi yhi]} {
    error "abstract: cannot read $line"
  }
  return [lmap value [list $xlo $ylo $xhi $yhi] { expr {round($value * [[spm_rules_block] getDbUnitsPerMicron])} }]
}

proc spm_abstract_write {path} {
  set raw $path.bloated
  write_abstract_lef -bloat_occupied_layers $raw
  set stream [open $raw r]
  set text [read $stream]
  close $stream
  file delete $raw

  # Split the tool's obstruction section by layer
  if {![regexp -indices {\n  OBS\n(.*?)\n  END\nEND spm\n} $text whole section]} {
    error "abstract: no obstruction section in the output of write_abstract_lef"
  }
  set layers {}
  set layer ""
  foreach line [split [string range $text {*}$section] \n] {
    if {[regexp {^\s+LAYER\s+(\S+)} $line -> layer]} {
      dict set layers $layer {}
    } elseif {$layer ne "" && [regexp {^\s+RECT\s} $line]} {
      dict lappend layers $layer $line
    } else {
      error "abstract: unexpected line in the obstructions of write_abstract_lef: $line"
    }
  }

  # Check the full obstruction below M6
  set die [[spm_rules_block] getDieArea]
  set full [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach name {M1 M2 M3 M4 M5} {
    if {![dict exists $layers $name] || [llength [dict get $layers $name]] != 1
        || [spm_abstract_rect_dbu [lindex [dict get $layers $name] 0]] ne $full} {
      error "abstract: write_abstract_lef did not obstruct all of $name"
    }
  }

  # Build the new section
  # A merged obstruction is wider than 0.033 um, so a router would keep the
  # wide-metal spacing (0.072 um on M6 and M7) from it and lose the reserved
  # track. DESIGNRULEWIDTH makes it count as a minimum-width wire. OpenROAD's
  # global router ignores it and still sees no capacity on the reserved tracks
  # (see scripts/views_route_probe.tcl).
  set lines [list "  OBS"]
  foreach name [dict keys $layers] {
    switch -- $name {
      M6 - M7 {
        set width [spm_rules_microns [[spm_rules_layer $name] getWidth]]
        lappend lines "    LAYER $name DESIGNRULEWIDTH $width ;"
        set rects [spm_abstract_reserved_rects $name]
        lappend lines {*}$rects
        puts "abstract: $name [llength $rects] obstructions around [llength [spm_rules_reserved_dbu $name]] reserved tracks"
      }
      M8 {
        # M8 carries straps only, which stay obstructions.
        lassign [spm_abstract_supply_boxes M8] straps pads
        set extra [spm_abstract_uncovered $pads $straps]
        lappend lines "    LAYER $name ;"
        foreach box [concat $straps $extra] {
          lappend lines [spm_abstract_rect {*}$box]
        }
        puts "abstract: M8 [llength $straps] straps, [llength $extra] of [llength $pads] shapes outside them"
      }
      M9 {
        # M9 carries the supply pins, which the top joins, so only metal off the pins is obstructed.
        lassign [spm_abstract_supply_boxes M9] straps pads
        set extra [spm_abstract_uncovered [concat $straps $pads] [spm_abstract_pin_boxes M9]]
        if {[llength $extra]} {
          lappend lines "    LAYER $name ;"
          foreach box $extra {
            lappend lines [spm_abstract_rect {*}$box]
          }
        }
        puts "abstract: M9 [llength $extra] shapes off the supply pins"
      }
      default {
        lappend lines "    LAYER $name ;"
        lappend lines {*}[dict get $layers $name]
      }
    }
  }
  lappend lines "  END" "END spm" ""
  set text [string replace $text [lindex $whole 0] [lindex $whole 1] "\n[join $lines \n]"]

  set stream [open $path w]
  puts -nonewline $stream $text
  close $stream
  puts "abstract: $path written"
}
