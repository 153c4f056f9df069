# Clock trunk routing

# The trunk nets are routed before the other signal nets and then held. The
# detailed router routes every net that it reads and moves routed wires, and it
# crashed in its last step (writing pin access back) when the nets left out of
# its pass were special nets of the database. A net is therefore left out by
# taking its instance pins, guides and wire away for the length of the pass, and
# a held trunk leaves its wiring behind as special wiring on a net of its own.
# A net keeps its port, since the router crashed on a port without a net, and
# with one pin and no guide it has nothing to route.

# Nets that a pass leaves out: no instance pins, no guides, no wire
proc spm_trunk_take_out {nets} {
  set records {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested]]
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    lappend records [list [$net getName] $iterms $guides $wire]
  }
  return $records
}

# Nets back as they were
proc spm_trunk_put_back {records} {
  set block [ord::get_db_block]
  foreach record $records {
    lassign $record name iterms guides wire
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 982 "Net $name was left out of a routing pass and is gone."
    }
    foreach iterm $iterms {
      $iterm connect $net
    }
    if {$wire ne "NULL"} {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer xlo ylo xhi yhi congested
      odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $xlo $ylo $xhi $yhi] $congested
    }
  }
}

# Signal nets other than the given ones
proc spm_trunk_other_nets {nets} {
  set keep [dict create]
  foreach net $nets {
    dict set keep [$net getId] 1
  }
  set others {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $keep [$net getId]]} continue
    lappend others $net
  }
  return $others
}

# Obstructions over every routing cell of a layer outside the given cells
# The cells are a dict of i,j keys. Each row's free runs become one box.
proc spm_trunk_block_outside {layer cells} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  lappend grid_x [$die xMax]
  lappend grid_y [$die yMax]
  set columns [expr {[llength $grid_x] - 1}]
  set obstructions {}
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set start -1
    for {set i 0} {$i <= $columns} {incr i} {
      set open [expr {$i == $columns || [dict exists $cells $i,$j]}]
      if {!$open && $start < 0} {
        set start $i
      } elseif {$open && $start >= 0} {
        lappend obstructions [odb::dbObstruction_create $block $layer [lindex $grid_x $start] [lindex $grid_y $j] \
          [lindex $grid_x $i] [lindex $grid_y [expr {$j + 1}]]]
        set start -1
      }
    }
  }
  return $obstructions
}

# Hold the routed trunk nets as special wiring, with their double spacing
# Each trunk wire is copied to a special wire of a new net, and the trunk net
# itself is taken out until the release. A special wire gets only the layer's
# spacing from the router, so every trunk shape on M5 and M6 gets an obstruction
# one spacing wider on each side, ruled at the layer's minimum width so that the
# router keeps one spacing from it.
proc spm_trunk_hold {nets} {
  set block [ord::get_db_block]
  set trunk_layers [spm_rules_trunk_layers]
  set holders {}
  set obstructions {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      utl::error FLW 983 "Trunk net [$net getName] has no wire to hold."
    }
    set holder [odb::dbNet_create $block "spm_held_[$net getId]"]
    if {$holder eq "NULL"} {
      utl::error FLW 993 "No holding net for trunk net [$net getName]."
    }
    $holder setSpecial
    lappend holders $holder
    set special [odb::dbSWire_create $holder ROUTED]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special $via $x $y NONE
          set boxes [spm_rules_via_boxes $via $x $y]
        } else {
          set layer [$shape getTechLayer]
          odb::dbSBox_create $special $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          set boxes [list [list [$layer getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
        }
        foreach box $boxes {
          lassign $box layer_name xlo ylo xhi yhi
          if {$layer_name ni $trunk_layers} continue
          set layer [spm_rules_layer $layer_name]
          set space [$layer getSpacing]
          set obstruction [odb::dbObstruction_create $block $layer [expr {$xlo - $space}] [expr {$ylo - $space}] \
            [expr {$xhi + $space}] [expr {$yhi + $space}]]
          $obstruction setEffectiveWidth [$layer getWidth]
          lappend obstructions $obstruction
        }
      }
    }
  }
  set records [spm_trunk_take_out $nets]
  utl::info FLW 984 "Held [llength $records] trunk nets as special wiring, [llength $obstructions] spacing obstructions."
  return [list $records $holders $obstructions]
}

# Give the held trunk nets their pins and wires back
proc spm_trunk_release {hold} {
  lassign $hold records holders obstructions
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach holder $holders {
    odb::dbNet_destroy $holder
  }
  spm_trunk_put_back $records
  utl::info FLW 985 "Released [llength $records] trunk nets with their wires."
}

# Trunk nets with metal below M5 outside their own access cells
proc spm_trunk_strays {nets grid_x grid_y} {
  set strays {}
  foreach net $nets {
    set access [spm_rules_access_cells $net $grid_x $grid_y]
    foreach box [spm_rules_wire_boxes $net] {
      if {[lindex $box 0] in [spm_rules_trunk_layers]} continue
      if {![spm_rules_in_access $access $grid_x $grid_y $box]} {
        lappend strays $net
        break
      }
    }
  }
  return $strays
}

# Groups of nets whose access cells neither overlap nor touch
proc spm_trunk_groups {nets grid_x grid_y} {
  set groups {}
  set taken {}
  foreach net $nets {
    set access [spm_rules_access_cells $net $grid_x $grid_y]
    set placed 0
    for {set index 0} {$index < [llength $groups] && !$placed} {incr index} {
      set occupied [lindex $taken $index]
      set free 1
      foreach cell [dict keys $access] {
        if {[dict exists $occupied $cell]} {
          set free 0
          break
        }
      }
      if {$free} {
        lset groups $index [concat [lindex $groups $index] [list $net]]
        set placed 1
      }
    }
    if {!$placed} {
      lappend groups [list $net]
      lappend taken [dict create]
      set index [llength $groups]
    }
    set occupied [lindex $taken [expr {$index - 1}]]
    foreach cell [dict keys $access] {
      lassign [split $cell ,] i j
      foreach di {-1 0 1} {
        foreach dj {-1 0 1} {
          dict set occupied [expr {$i + $di}],[expr {$j + $dj}] 1
        }
      }
    }
    lset taken [expr {$index - 1}] $occupied
  }
  return $groups
}

# Route the given nets with M2 to M4 blocked outside their access cells
# M1 is no routing layer. The padded M6 lines and the reserved tracks are
# blocked already, since global routing.
proc spm_trunk_route {nets pass} {
  set grid [[ord::get_db_block] getGCellGrid]
  set access [dict create]
  foreach net $nets {
    set access [dict merge $access [spm_rules_access_cells $net [$grid getGridX] [$grid getGridY]]]
  }
  set obstructions {}
  foreach layer_name {M2 M3 M4} {
    lappend obstructions {*}[spm_trunk_block_outside [spm_rules_layer $layer_name] $access]
  }
  utl::info FLW 987 "Trunk pass $pass: [llength $nets] nets, [dict size $access] access cells open,\
    [llength $obstructions] obstructions on M2 to M4."
  detailed_route -output_drc $::env(REPORTS_DIR)/5_1_trunk_drc_$pass.rpt -droute_end_iter 64 -verbose 1
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
