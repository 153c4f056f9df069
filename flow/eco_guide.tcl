# Routing guide of a net whose wires were destroyed

# A box over the net's pins, widened by a global-routing cell each way, on every
# signal layer up to the net's top layer, each layer with its via to the next.
proc spm_eco_guide { net } {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x_low [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y_low [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x_high [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y_high [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set x_low [lindex $grid_x [expr { max(0, [lsearch -integer -sorted -bisect $grid_x $x_low] - 1) }]]
  set y_low [lindex $grid_y [expr { max(0, [lsearch -integer -sorted -bisect $grid_y $y_low] - 1) }]]
  set index [expr { [lsearch -integer -sorted -bisect $grid_x $x_high] + 2 }]
  set x_high [expr { $index < [llength $grid_x] ? [lindex $grid_x $index] : [$die xMax] }]
  set index [expr { [lsearch -integer -sorted -bisect $grid_y $y_high] + 2 }]
  set y_high [expr { $index < [llength $grid_y] ? [lindex $grid_y $index] : [$die yMax] }]
  set box [odb::new_Rect $x_low $y_low $x_high $y_high]
  $net clearGuides
  set layers {}
  for { set level 1 } { $level <= [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel] } { incr level } {
    lappend layers [$tech findRoutingLayer $level]
  }
  foreach layer $layers next [lrange $layers 1 end] {
    if { $next == "" } {
      set next $layer
    }
    odb::dbGuide_create $net $layer $next $box 0
  }
}
