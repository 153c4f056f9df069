# Irkut-SPM manufacturability rules

# Print a derived figure or a finding
proc spm_rules_note {text} {
  puts "rules: $text"
}

proc spm_rules_block {} {
  set chip [[ord::get_db] getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "rules: no design is loaded"
  }
  return [$chip getBlock]
}

proc spm_rules_microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc spm_rules_layer {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    error "rules: the technology LEF has no routing layer $name"
  }
  return $layer
}

# Placement site of the rows
proc spm_rules_site {} {
  set rows [[spm_rules_block] getRows]
  if {![llength $rows]} {
    error "rules: the database has no rows, so the site is unknown"
  }
  set site [[lindex $rows 0] getSite]
  foreach row $rows {
    if {[[$row getSite] getWidth] != [$site getWidth]} {
      error "rules: rows of sites [$site getName] and [[$row getSite] getName] differ in width"
    }
  }
  return $site
}

# Liberty view of a master, needed to tell flops, latches, gates and buffers apart
proc spm_rules_liberty {master_name} {
  set cell [sta::find_liberty_cell $master_name]
  if {$cell eq "NULL"} {
    error "rules: $master_name has no Liberty view in this session"
  }
  return $cell
}

proc spm_rules_signal_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

proc spm_rules_clock_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "CLOCK"} {
      lappend pins [$mterm getName]
    }
  }
  return $pins
}

# Kind of a standard cell: flop, latch, clock_gate, buffer, inverter or logic.
# The LEF's USE CLOCK marks the clocked cells, and the Liberty arc from that pin says which kind.
proc spm_rules_kind {master} {
  set name [$master getName]
  if {[info exists ::spm_rules_kinds($name)]} {
    return $::spm_rules_kinds($name)
  }
  set clock_pins [spm_rules_clock_pins $master]
  set kind logic
  if {[llength $clock_pins]} {
    set kind ""
    foreach arcs [[spm_rules_liberty $name] timing_arc_sets] {
      if {[[$arcs from] bus_name] ni $clock_pins} continue
      switch -- [$arcs role] {
        "Reg Clk to Q" { set kind flop }
        "Latch En to Q" { set kind latch }
        "combinational" { set kind clock_gate }
      }
    }
    if {$kind eq ""} {
      error "rules: $name has a clock pin but no clock arc in Liberty"
    }
  } elseif {[$master getType] eq "CORE"} {
    set cell [sta::find_liberty_cell $name]
    if {$cell ne "NULL" && [$cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "NULL" && [$cell is_inverter]} {
      set kind inverter
    }
  }
  set ::spm_rules_kinds($name) $kind
  return $kind
}

# Masters with one site of padding on each side
proc spm_rules_padding_masters {} {
  set masters {}
  set counts [dict create flop 0 clock_gate 0 wide 0]
  set total 0
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] ne "CORE"} continue
      incr total
      set kind [spm_rules_kind $master]
      set signal_pins [llength [spm_rules_signal_pins $master]]
      if {$kind in {flop clock_gate}} {
        dict incr counts $kind
      } elseif {$signal_pins >= 4} {
        dict incr counts wide
      } else {
        continue
      }
      lappend masters [$master getName]
    }
  }
  spm_rules_note "padding: [llength $masters] of $total core masters\
    ([dict get $counts flop] flops, [dict get $counts clock_gate] clock gates,\
    [dict get $counts wide] others with four or more signal pins),\
    from cell LEF PIN USE and Liberty clock arcs"
  return $masters
}

proc spm_rules_apply_padding {} {
  set site [spm_rules_site]
  spm_rules_note "padding: one site [$site getName] of [spm_rules_microns [$site getWidth]] um\
    on each side, site width from the cell LEF"
  set_placement_padding -masters [spm_rules_padding_masters] -left 1 -right 1
}

# Reserved tracks

# Every fourth preferred-direction track, counted from the die's origin, in database units
proc spm_rules_reserved_dbu {layer_name} {
  set layer [spm_rules_layer $layer_name]
  set grid [[spm_rules_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "rules: the database has no track grid on $layer_name"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  if {[llength $tracks] < 2} {
    error "rules: the $layer_name track grid has fewer than two tracks"
  }
  set reserved {}
  for {set index 0} {$index < [llength $tracks]} {incr index 4} {
    lappend reserved [lindex $tracks $index]
  }
  return $reserved
}

# Reserved track centres in microns, for the power grid script
proc spm_rules_reserved_coordinates {layer_name} {
  set coordinates {}
  foreach track [spm_rules_reserved_dbu $layer_name] {
    lappend coordinates [spm_rules_microns $track]
  }
  return $coordinates
}

# Half width of the band that the block's metal must keep clear around a reserved track centre.
# A top-level wire of minimum width on the track then keeps minimum spacing to the block.
proc spm_rules_reserved_clearance_dbu {layer_name} {
  set layer [spm_rules_layer $layer_name]
  return [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

proc spm_rules_reserved_clearance {layer_name} {
  return [spm_rules_microns [spm_rules_reserved_clearance_dbu $layer_name]]
}

proc spm_rules_reserved_layers {} {
  return {M6 M7}
}

proc spm_rules_describe_tracks {} {
  set block [spm_rules_block]
  set die [$block getDieArea]
  foreach layer_name [spm_rules_reserved_layers] {
    set layer [spm_rules_layer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set origin [$die yMin]
    } else {
      set tracks [$grid getGridX]
      set origin [$die xMin]
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    spm_rules_note "tracks: $layer_name [string tolower [$layer getDirection]],\
      pitch [spm_rules_microns $pitch] um, first track [spm_rules_microns [expr {[lindex $tracks 0] - $origin}]] um\
      from the die origin, [llength [spm_rules_reserved_dbu $layer_name]] of [llength $tracks] tracks reserved\
      (indices 0, 4, 8 ...), clearance [spm_rules_reserved_clearance $layer_name] um each side\
      (LEF width [spm_rules_microns [$layer getWidth]] / 2 + spacing [spm_rules_microns [$layer getSpacing]]),\
      from the database track grid and the technology LEF"
  }
}

# Keep the reserved tracks free with routing obstructions of minimum width along each track.
# Both routers honour them, and the LEF's width-based spacing then keeps neighbouring wires a full space away.
proc spm_rules_reserve_tracks {} {
  set block [spm_rules_block]
  spm_rules_describe_tracks
  if {[odb::dbBoolProperty_find $block spm_reserved_tracks] ne "NULL"} {
    spm_rules_note "tracks: obstructions already in the database"
    return
  }
  set die [$block getDieArea]
  foreach layer_name [spm_rules_reserved_layers] {
    set layer [spm_rules_layer $layer_name]
    set half [expr {[$layer getWidth] / 2}]
    set count 0
    foreach track [spm_rules_reserved_dbu $layer_name] {
      if {[$layer getDirection] eq "HORIZONTAL"} {
        odb::dbObstruction_create $block $layer [$die xMin] [expr {$track - $half}] [$die xMax] [expr {$track + $half}]
      } else {
        odb::dbObstruction_create $block $layer [expr {$track - $half}] [$die yMin] [expr {$track + $half}] [$die yMax]
      }
      incr count
    }
    spm_rules_note "tracks: $count obstructions on $layer_name"
  }
  odb::dbBoolProperty_create $block spm_reserved_tracks 1
}

# Clock trunk

# Liberty pins that clock a register, a latch or a memory. The SRAM macros' LEF
# marks clk as a signal pin, so the macros' clock pins come from their arcs.
proc spm_rules_register_clock_pins {master} {
  set name [$master getName]
  if {[info exists ::spm_rules_register_clocks($name)]} {
    return $::spm_rules_register_clocks($name)
  }
  set pins {}
  foreach arcs [[spm_rules_liberty $name] timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
      lappend pins [[$arcs from] bus_name]
    }
  }
  set ::spm_rules_register_clocks($name) [lsort -unique $pins]
  return $::spm_rules_register_clocks($name)
}

# Role of an input on a clock net, by the kind of its cell and pin:
# sink (a flop's, latch's or macro's clock pin), gate (a clock gate's clock pin),
# relay (a buffer's or inverter's input) or other
proc spm_rules_clock_role {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {$pin in [spm_rules_register_clock_pins $master]} {
      return sink
    }
    return other
  }
  switch -- [spm_rules_kind $master] {
    flop -
    latch {
      if {$pin in [spm_rules_clock_pins $master]} {
        return sink
      }
    }
    clock_gate {
      if {$pin in [spm_rules_clock_pins $master]} {
        return gate
      }
    }
    buffer -
    inverter {
      return relay
    }
  }
  return other
}

# Connected output of a relay or clock gate, or empty
proc spm_rules_relay_output {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
      return $other
    }
  }
  return ""
}

proc spm_rules_load_text {iterm} {
  set inst [$iterm getInst]
  return "[$inst getName]/[[$iterm getMTerm] getName] ([[$inst getMaster] getName])"
}

# Input ports whose nets reach a register, macro or clock gate clock pin through buffers and inverters
proc spm_rules_clock_roots {} {
  set roots {}
  foreach bterm [[spm_rules_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    set seen {}
    set found 0
    while {[llength $pending] && !$found} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set role [spm_rules_clock_role $iterm]
        if {$role in {sink gate}} {
          set found 1
          break
        }
        if {$role eq "relay"} {
          set output [spm_rules_relay_output $iterm]
          if {$output ne ""} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$found} {
      lappend roots $bterm
    }
  }
  return $roots
}

# Clock nets from each root to the clock gates and leaf buffers: every net of the clock network
# whose loads are buffers, inverters and clock gate clock pins only. A net that drives a register,
# latch or macro clock pin is a leaf net, which is also how the global router tells them apart.
# The walk goes on through the clock gates, since the gated branches have leaf buffers of their own.
# A buffer without a connected output, or a clock reaching any other pin, is a finding. The net
# is then judged by its other loads.
proc spm_rules_trunk_nets {} {
  set roots [spm_rules_clock_roots]
  if {![llength $roots]} {
    error "rules: no input port reaches a clock pin"
  }
  set trunk {}
  set leaf 0
  set ::spm_rules_trunk_findings {}
  set pending {}
  foreach root $roots {
    lappend pending [$root getNet]
  }
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    set ends 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set role [spm_rules_clock_role $iterm]
      switch -- $role {
        sink {
          incr sinks
        }
        relay -
        gate {
          set output [spm_rules_relay_output $iterm]
          if {$output ne ""} {
            incr ends
            lappend pending [$output getNet]
          } elseif {$role eq "gate"} {
            incr ends
            lappend ::spm_rules_trunk_findings "[spm_rules_load_text $iterm] on [$net getName] drives no net"
          } else {
            lappend ::spm_rules_trunk_findings "[spm_rules_load_text $iterm] on [$net getName] has no connected output, so it ends no trunk"
          }
        }
        default {
          lappend ::spm_rules_trunk_findings "[$net getName] reaches [spm_rules_load_text $iterm], which is no clock pin"
        }
      }
    }
    if {$sinks} {
      incr leaf
    } elseif {$ends} {
      lappend trunk $net
    } else {
      lappend ::spm_rules_trunk_findings "[$net getName] ends at no sink, clock gate or buffer"
    }
  }
  set names {}
  foreach root $roots {
    lappend names [$root getName]
  }
  set findings [llength $::spm_rules_trunk_findings]
  spm_rules_note "trunk: [llength $trunk] trunk nets and $leaf leaf nets under the roots [join $names {, }],\
    [expr {$findings == 1 ? "1 finding" : "$findings findings"}]"
  foreach finding $::spm_rules_trunk_findings {
    spm_rules_note "trunk: $finding"
  }
  return $trunk
}

proc spm_rules_trunk_layers {} {
  return {M5 M6}
}

# Spacing of the trunk rule on each routing layer, in the form that create_ndr takes
proc spm_rules_trunk_spacing {} {
  set spacing {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] in [spm_rules_trunk_layers]} {
      lappend spacing [$layer getName] *2
    } else {
      lappend spacing [$layer getName] *1
    }
  }
  return $spacing
}

# Double spacing on M5 and M6 and the layer range M5 to M6 for every trunk net, after the clock tree
proc spm_rules_apply_trunk_rule {} {
  set block [spm_rules_block]
  set rule_name spm_clock_trunk
  if {[$block findNonDefaultRule $rule_name] eq "NULL"} {
    create_ndr -name $rule_name -spacing [spm_rules_trunk_spacing] -width *1
  }
  foreach layer_name [spm_rules_trunk_layers] {
    set layer [spm_rules_layer $layer_name]
    spm_rules_note "trunk: $layer_name spacing [spm_rules_microns [expr {2 * [$layer getSpacing]}]] um,\
      twice the technology LEF SPACING"
  }
  set trunk [spm_rules_trunk_nets]
  foreach net $trunk {
    $net setSigType CLOCK
    assign_ndr -ndr $rule_name -net [$net getName]
  }
  set_routing_layers -clock [join [spm_rules_trunk_layers] -]
  spm_rules_note "trunk: rule $rule_name and layers [join [spm_rules_trunk_layers] { to }] on [llength $trunk] nets"
}

# Centres of the M6 tracks that hold a via pad of the power grid, in database units
proc spm_rules_pad_tracks {} {
  set block [spm_rules_block]
  set layer [spm_rules_layer M6]
  set tracks {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "rules: the database has no $name net"
    }
    foreach box [spm_rules_wire_boxes $net] {
      lassign $box layer_name xlo ylo xhi yhi
      if {$layer_name ne "M6" || $xhi - $xlo > 4 * [$layer getWidth]} continue
      lappend tracks [expr {($ylo + $yhi) / 2}]
    }
  }
  return [lsort -integer -unique $tracks]
}

# Repeat each M5 and M6 guide of the trunk nets on the other layer, after global routing.
# The detailed router leaves a guide's layer wherever it changes tracks, and takes M4 or M7
# for that when the cell holds only M5 or only M6.
proc spm_rules_pair_trunk_guides {} {
  set pair [dict create M5 [spm_rules_layer M6] M6 [spm_rules_layer M5]]
  set trunk [spm_rules_trunk_nets]
  set added 0
  foreach net $trunk {
    set present {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict set present "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]" 1
    }
    foreach guide [$net getGuides] {
      set layer_name [[$guide getLayer] getName]
      if {![dict exists $pair $layer_name] || [$guide getViaLayer] ne [$guide getLayer]} continue
      set other [dict get $pair $layer_name]
      set box [$guide getBox]
      set key "[$other getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      if {[dict exists $present $key]} continue
      odb::dbGuide_create $net $other $other $box 0
      dict set present $key 1
      incr added
    }
  }
  spm_rules_note "trunk guides: $added guides repeated on the other trunk layer for [llength $trunk] nets"
}

# Report

# Routing-layer boxes of a wire, a special wire or a via, as {layer xlo ylo xhi yhi form},
# where form is wire or via
proc spm_rules_via_boxes {via x y} {
  if {$via eq "NULL"} {
    error "rules: a via at ([spm_rules_microns $x] [spm_rules_microns $y]) has no definition"
  }
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      error "rules: via [$via getName] has a box on no layer"
    }
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
  }
  return $boxes
}

# Patches of a wire (RECT in DEF), which the path iterator skips. The decoder gives each
# patch's layer and the point it hangs from, and the wire's raw data its four offsets, in the
# same order.
proc spm_rules_patch_boxes {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set anchors {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 8} {
      lappend anchors [list [[$decoder getLayer] getName] {*}[$decoder getPoint]]
    }
  }
  if {![llength $anchors]} {
    return {}
  }
  set boxes {}
  set length [$wire length]
  for {set index 0} {$index < $length} {incr index} {
    if {([$wire getOpcode $index] & 31) != 14} continue
    set offsets {}
    for {set k 0} {$k < 4} {incr k} {
      if {$k && ($index + $k >= $length || ([$wire getOpcode [expr {$index + $k}]] & 31) != 11)} {
        error "rules: a patch of [[$wire getNet] getName] has fewer than four offsets"
      }
      lappend offsets [$wire getData [expr {$index + $k}]]
    }
    if {[llength $boxes] == [llength $anchors]} {
      error "rules: [[$wire getNet] getName] has more patches in its data than its decoder gives"
    }
    lassign [lindex $anchors [llength $boxes]] layer_name x y
    lassign $offsets x1 y1 x2 y2
    lappend boxes [list $layer_name [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
      [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}] wire]
    incr index 3
  }
  if {[llength $boxes] != [llength $anchors]} {
    error "rules: [[$wire getNet] getName] has [llength $anchors] patches but [llength $boxes] in its data"
  }
  return $boxes
}

proc spm_rules_wire_boxes {net} {
  set boxes {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend boxes {*}[spm_rules_patch_boxes $wire]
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
          lappend boxes {*}[spm_rules_via_boxes $via $x $y]
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend boxes {*}[spm_rules_via_boxes $via $x $y]
      } else {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $boxes
}

proc spm_rules_pin_boxes {bterm} {
  set boxes {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc spm_rules_box_text {box} {
  lassign $box layer xlo ylo xhi yhi
  return "$layer ([spm_rules_microns $xlo] [spm_rules_microns $ylo]) ([spm_rules_microns $xhi] [spm_rules_microns $yhi])"
}

# Padding on every listed cell: the site beside it on each side holds nothing but filler
proc spm_rules_check_padding {} {
  set block [spm_rules_block]
  set site [spm_rules_site]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set origin [[lindex [$block getRows] 0] getOrigin]
  set row_base [lindex $origin 1]
  set padded {}
  foreach name [spm_rules_padding_masters] {
    dict set padded $name 1
  }

  # Sort the cells of each row by their left edge
  set rows [dict create]
  set violations 0
  set checked 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {![$inst isPlaced]} {
      if {[dict exists $padded [$master getName]]} {
        incr violations
        if {$violations <= 20} {
          spm_rules_note "padding: [$inst getName] is not placed"
        }
      }
      continue
    }
    set box [$inst getBBox]
    set first [expr {int(floor(double([$box yMin] - $row_base) / $row_height))}]
    set last [expr {int(ceil(double([$box yMax] - $row_base) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
      dict lappend rows $row [list [$box xMin] [$box xMax] $inst]
    }
  }

  # Compare each padded cell with its neighbours
  dict for {row cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    set count [llength $cells]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $cells $index] left right inst
      if {![dict exists $padded [[$inst getMaster] getName]]} continue
      incr checked
      foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
        if {$neighbour < 0 || $neighbour >= $count} continue
        lassign [lindex $cells $neighbour] other_left other_right other
        if {$neighbour < $index} {
          set gap [expr {$left - $other_right}]
        } else {
          set gap [expr {$other_left - $right}]
        }
        if {$gap < $site_width} {
          incr violations
          if {$violations <= 20} {
            spm_rules_note "padding: [$inst getName] ([[$inst getMaster] getName]) and [$other getName]\
              ([[$other getMaster] getName]) are [spm_rules_microns $gap] um apart"
          }
        }
      }
    }
  }
  return [list $checked $violations]
}

# Index of the reserved track whose band the interval [low, high] overlaps, or -1
proc spm_rules_reserved_hit {tracks clearance low high} {
  set index [lsearch -integer -sorted -bisect $tracks $high]
  foreach candidate [list $index [expr {$index + 1}]] {
    if {$candidate < 0 || $candidate >= [llength $tracks]} continue
    set centre [lindex $tracks $candidate]
    if {$low < $centre + $clearance && $high > $centre - $clearance} {
      return $candidate
    }
  }
  return -1
}

# No metal of the block on a reserved track: wires, vias, special wires and pins
proc spm_rules_check_tracks {} {
  set block [spm_rules_block]
  set reserved [dict create]
  foreach layer_name [spm_rules_reserved_layers] {
    set layer [spm_rules_layer $layer_name]
    dict set reserved $layer_name [list [string equal [$layer getDirection] HORIZONTAL] \
      [spm_rules_reserved_dbu $layer_name] [spm_rules_reserved_clearance_dbu $layer_name]]
  }
  set violations 0
  set checked 0
  set owners {}
  foreach net [$block getNets] {
    lappend owners net $net
  }
  foreach bterm [$block getBTerms] {
    lappend owners pin $bterm
  }
  foreach {kind owner} $owners {
    if {$kind eq "net"} {
      set name [$owner getName]
      set boxes [spm_rules_wire_boxes $owner]
    } else {
      set name "pin [$owner getName]"
      set boxes [spm_rules_pin_boxes $owner]
    }
    foreach box $boxes {
      lassign $box layer_name xlo ylo xhi yhi
      if {![dict exists $reserved $layer_name]} continue
      incr checked
      lassign [dict get $reserved $layer_name] horizontal tracks clearance
      if {$horizontal} {
        set hit [spm_rules_reserved_hit $tracks $clearance $ylo $yhi]
      } else {
        set hit [spm_rules_reserved_hit $tracks $clearance $xlo $xhi]
      }
      if {$hit < 0} continue
      incr violations
      if {$violations <= 20} {
        spm_rules_note "tracks: $name has [spm_rules_box_text $box] on reserved track\
          [expr {4 * $hit}] at [spm_rules_microns [lindex $tracks $hit]] um"
      }
    }
  }

  # Macro geometry on the reserved layers
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in [spm_rules_reserved_layers]} {
        spm_rules_note "tracks: macro [$inst getName] has geometry on [$layer getName], not checked track by track"
        incr violations
        break
      }
    }
  }
  return [list $checked $violations]
}

# Global-routing cell that holds a coordinate
proc spm_rules_gcell {grid coordinate} {
  return [lsearch -integer -sorted -bisect $grid $coordinate]
}

# Routing cells that hold one of the net's pins, and the cells beside them
proc spm_rules_access_cells {net grid_x grid_y} {
  set access {}
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getBBox]
  }
  foreach box $pins {
    set x_last [expr {[spm_rules_gcell $grid_x [expr {[$box xMax] - 1}]] + 1}]
    set y_last [expr {[spm_rules_gcell $grid_y [expr {[$box yMax] - 1}]] + 1}]
    for {set i [expr {[spm_rules_gcell $grid_x [$box xMin]] - 1}]} {$i <= $x_last} {incr i} {
      for {set j [expr {[spm_rules_gcell $grid_y [$box yMin]] - 1}]} {$j <= $y_last} {incr j} {
        dict set access $i,$j 1
      }
    }
  }
  return $access
}

# A box {layer xlo ylo xhi yhi} below the trunk layers and inside the access cells
proc spm_rules_in_access {access grid_x grid_y box} {
  set lowest [[spm_rules_layer [lindex [spm_rules_trunk_layers] 0]] getRoutingLevel]
  if {[[spm_rules_layer [lindex $box 0]] getRoutingLevel] >= $lowest} {
    return 0
  }
  return [spm_rules_within_access $access $grid_x $grid_y $box]
}

# A box {layer xlo ylo xhi yhi} wholly inside the access cells, on any layer
proc spm_rules_within_access {access grid_x grid_y box} {
  lassign $box layer_name xlo ylo xhi yhi
  for {set i [spm_rules_gcell $grid_x $xlo]} {$i <= [spm_rules_gcell $grid_x [expr {$xhi - 1}]]} {incr i} {
    for {set j [spm_rules_gcell $grid_y $ylo]} {$j <= [spm_rules_gcell $grid_y [expr {$yhi - 1}]]} {incr j} {
      if {![dict exists $access $i,$j]} {
        return 0
      }
    }
  }
  return 1
}

# Global-routing guides of the trunk nets on M5 and M6 only, apart from pin access, as the
# wires must be. Run it after global routing, so that a trunk net that the router took for a
# leaf or signal net fails there and not after detailed routing.
proc spm_rules_check_trunk_guides {} {
  set block [spm_rules_block]
  set cells [$block getGCellGrid]
  if {$cells eq "NULL"} {
    error "rules: the database has no global-routing grid"
  }
  set grid_x [$cells getGridX]
  set grid_y [$cells getGridY]
  set allowed [spm_rules_trunk_layers]
  set trunk [spm_rules_trunk_nets]
  set violations [llength $::spm_rules_trunk_findings]
  set total 0
  foreach net $trunk {
    set guides [$net getGuides]
    if {![llength $guides]} {
      incr violations
      spm_rules_note "trunk guides: [$net getName] has no guides"
      continue
    }
    set access [spm_rules_access_cells $net $grid_x $grid_y]
    foreach guide $guides {
      incr total
      set layer_name [[$guide getLayer] getName]
      if {$layer_name in $allowed} continue
      set box [$guide getBox]
      set guide_box [list $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[spm_rules_in_access $access $grid_x $grid_y $guide_box]} continue
      incr violations
      if {$violations <= 20} {
        spm_rules_note "trunk guides: [$net getName] has a guide [spm_rules_box_text $guide_box] outside pin access"
      }
    }
  }
  spm_rules_note "trunk guides: $total guides on [llength $trunk] trunk nets, $violations off\
    [join $allowed { and }] outside pin access"
  return [list [llength $trunk] $violations]
}

# Instance pin boxes on the given layers, as {layer xlo ylo xhi yhi iterm}. Each master box is
# turned by the instance's orientation and moved to its origin, as odb places pin geometry.
proc spm_rules_instance_pin_boxes {layers} {
  set shapes [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ni $layers} continue
            dict lappend shapes [$master getName] \
              [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
  }
  set boxes {}
  if {![dict size $shapes]} {
    return $boxes
  }
  foreach inst [[spm_rules_block] getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $shapes $master_name]} continue
    lassign [$inst getOrigin] x y
    set orient [$inst getOrient]
    foreach shape [dict get $shapes $master_name] {
      lassign $shape pin layer_name xlo ylo xhi yhi
      lassign [spm_rules_orient $orient $xlo $ylo] ax ay
      lassign [spm_rules_orient $orient $xhi $yhi] bx by
      lappend boxes [list $layer_name [expr {min($ax, $bx) + $x}] [expr {min($ay, $by) + $y}] \
        [expr {max($ax, $bx) + $x}] [expr {max($ay, $by) + $y}] [$inst findITerm $pin]]
    }
  }
  return $boxes
}

# A master coordinate turned by a DEF orientation
proc spm_rules_orient {orient x y} {
  switch -- $orient {
    R0 { return [list $x $y] }
    R90 { return [list [expr {-$y}] $x] }
    R180 { return [list [expr {-$x}] [expr {-$y}]] }
    R270 { return [list $y [expr {-$x}]] }
    MY { return [list [expr {-$x}] $y] }
    MYR90 { return [list [expr {-$y}] [expr {-$x}]] }
    MX { return [list $x [expr {-$y}]] }
    MXR90 { return [list $y $x] }
  }
  error "rules: unknown orientation $orient"
}

# Kind of a box of a net other than the trunk being measured
proc spm_rules_shape_kind {net form} {
  switch -- [$net getSigType] {
    POWER -
    GROUND {
      if {$form eq "via"} {
        return pad
      }
      return supply
    }
    CLOCK {
      return clock
    }
  }
  return signal
}

# Compare the boxes of one net, port or pin with the trunk boxes binned near them.
# Each box is {layer xlo ylo xhi yhi kind index}, where index is the box's own place among
# the trunk boxes or empty. Two judged trunk boxes are counted once, from the later one.
proc spm_rules_compare_spacing {owner name boxes} {
  upvar 1 bins bins bin bin trunk_shapes trunk_shapes required required reach reach
  upvar 1 closest closest violations violations compared compared kinds kinds
  foreach box $boxes {
    lassign $box layer_name xlo ylo xhi yhi kind own
    set candidates [dict create]
    for {set i [expr {$xlo / $bin}]} {$i <= $xhi / $bin} {incr i} {
      for {set j [expr {$ylo / $bin}]} {$j <= $yhi / $bin} {incr j} {
        if {[dict exists $bins "$layer_name $i $j"]} {
          foreach index [dict get $bins "$layer_name $i $j"] {
            dict set candidates $index 1
          }
        }
      }
    }
    set limit [dict get $required $layer_name]
    foreach index [dict keys $candidates] {
      lassign [lindex $trunk_shapes $index] net_id net_name - txlo tylo txhi tyhi judged
      if {$net_id == $owner} continue
      if {$own ne "" && [lindex $trunk_shapes $own 7] && $own < $index} continue
      incr compared
      set dx [expr {max(0, $xlo - $txhi, $txlo - $xhi)}]
      set dy [expr {max(0, $ylo - $tyhi, $tylo - $yhi)}]
      set squared [expr {$dx * $dx + $dy * $dy}]
      if {$squared <= $reach * $reach && ($closest eq "" || $squared < [lindex $closest 0])} {
        set closest [list $squared $net_name $name $kind $layer_name]
      }
      if {$squared >= $limit * $limit} continue
      incr violations
      dict incr kinds $kind
      if {$violations <= 20} {
        set distance [expr {sqrt($squared) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
        spm_rules_note "trunk spacing: $net_name [spm_rules_box_text [list $layer_name $txlo $tylo $txhi $tyhi]] is\
          [format %.3f $distance] um from $kind $name ([spm_rules_microns $xlo] [spm_rules_microns $ylo])\
          ([spm_rules_microns $xhi] [spm_rules_microns $yhi]), under [spm_rules_microns $limit] um"
      }
    }
  }
}

# Spacing of the trunk wires on M5 and M6, measured against twice the layer's LEF SPACING.
# Every trunk box outside pin access is compared with every box of another net on its layer:
# wires and vias of signal, clock and other trunk nets, supply wires and via pads, ports and
# instance pins. The judged trunk boxes are binned on a 2 um grid, grown by the reach of the
# closest figure, so that each other box meets only the trunk boxes of the bins it covers.
# Returns the number of violations.
proc spm_rules_check_trunk_spacing {trunk_shapes} {
  set start [clock milliseconds]
  set block [spm_rules_block]
  set layers [spm_rules_trunk_layers]

  # Double the LEF SPACING of each trunk layer
  set required [dict create]
  set texts {}
  foreach layer_name $layers {
    set spacing [[spm_rules_layer $layer_name] getSpacing]
    if {$spacing <= 0} {
      error "rules: $layer_name has no LEF SPACING to double"
    }
    dict set required $layer_name [expr {2 * $spacing}]
    lappend texts "2 x [spm_rules_microns $spacing] um on $layer_name"
  }
  set reach [expr {2 * [lindex [lsort -integer [dict values $required]] end]}]
  set bin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]

  # Bin the judged trunk boxes
  set bins [dict create]
  set own [dict create]
  set measured 0
  set index 0
  foreach shape $trunk_shapes {
    lassign $shape net_id - layer_name xlo ylo xhi yhi judged
    dict lappend own $net_id [list $layer_name $xlo $ylo $xhi $yhi trunk $index]
    if {$judged} {
      incr measured
      for {set i [expr {($xlo - $reach) / $bin}]} {$i <= ($xhi + $reach) / $bin} {incr i} {
        for {set j [expr {($ylo - $reach) / $bin}]} {$j <= ($yhi + $reach) / $bin} {incr j} {
          dict lappend bins "$layer_name $i $j" $index
        }
      }
    }
    incr index
  }
  if {!$measured} {
    spm_rules_note "trunk spacing: no trunk shape on [join $layers { or }] outside pin access, so nothing is measured"
    return 1
  }

  # Compare the wires, vias and special wires of every net
  set closest ""
  set violations 0
  set compared 0
  set kinds [dict create]
  foreach net [$block getNets] {
    set net_id [$net getId]
    if {[dict exists $own $net_id]} {
      set boxes [dict get $own $net_id]
    } else {
      set boxes {}
      foreach box [spm_rules_wire_boxes $net] {
        lassign $box layer_name xlo ylo xhi yhi form
        if {$layer_name ni $layers} continue
        lappend boxes [list $layer_name $xlo $ylo $xhi $yhi [spm_rules_shape_kind $net $form] ""]
      }
    }
    spm_rules_compare_spacing $net_id [$net getName] $boxes
  }

  # Compare the ports
  set ports 0
  foreach bterm [$block getBTerms] {
    set owner -1
    if {[$bterm getNet] ne "NULL"} {
      set owner [[$bterm getNet] getId]
    }
    set boxes {}
    foreach box [spm_rules_pin_boxes $bterm] {
      lassign $box layer_name xlo ylo xhi yhi
      if {$layer_name ni $layers} continue
      lappend boxes [list $layer_name $xlo $ylo $xhi $yhi port ""]
      incr ports
    }
    spm_rules_compare_spacing $owner [$bterm getName] $boxes
  }

  # Compare the instance pins
  set pins 0
  foreach box [spm_rules_instance_pin_boxes $layers] {
    lassign $box layer_name xlo ylo xhi yhi iterm
    set owner -1
    if {[$iterm getNet] ne "NULL"} {
      set owner [[$iterm getNet] getId]
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    spm_rules_compare_spacing $owner $name [list [list $layer_name $xlo $ylo $xhi $yhi pin ""]]
    incr pins
  }

  # Sum up
  set seconds [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]
  if {$closest eq ""} {
    set closest_text "no other shape within [spm_rules_microns $reach] um"
  } else {
    lassign $closest squared trunk_name other kind layer_name
    set distance [expr {sqrt($squared) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
    set closest_text "closest [format %.3f $distance] um\
      ($trunk_name to $kind $other on $layer_name)"
  }
  spm_rules_note "trunk spacing: $measured trunk shapes measured against [join $texts { and }],\
    $violations violations, $closest_text"
  spm_rules_note "trunk spacing: $compared pairs within the [spm_rules_microns $bin] um bins compared,\
    $ports port and $pins instance pin shapes on [join $layers { and }], in $seconds s"
  if {$violations} {
    set counts {}
    dict for {kind count} $kinds {
      lappend counts "$count $kind"
    }
    spm_rules_note "trunk spacing: violations against [join $counts {, }] shapes"
  }
  spm_rules_note "trunk spacing: the rule doubles the technology LEF SPACING, as the trunk rule given to\
    the router does. The LEF spacing tables' wide-wire rows are single-spacing rules left to DRC."
  return $violations
}

# Trunk wires on M5 and M6 only, apart from pin access, and at double spacing there.
# Pin access is metal below M5 in the global-routing cells that hold one of the net's pins, or in a cell
# beside them: the global router gives every layer in a pin's cell, and the detailed router was seen to
# step one cell off its guide there. A trunk box on M5 or M6 wholly inside those cells is pin access too,
# and its spacing is not judged.
proc spm_rules_check_trunk {} {
  set block [spm_rules_block]
  set allowed [spm_rules_trunk_layers]
  set cells [$block getGCellGrid]
  if {$cells eq "NULL"} {
    error "rules: the database has no global-routing grid to judge pin access"
  }
  set grid_x [$cells getGridX]
  set grid_y [$cells getGridY]
  if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
    error "rules: the global-routing grid has fewer than two cells in a direction"
  }
  spm_rules_note "trunk: pin access in the routing cells of the pins and beside them,\
    cell [spm_rules_microns [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]] um, from the database's global-routing grid"
  set trunk [spm_rules_trunk_nets]
  set violations [llength $::spm_rules_trunk_findings]
  set checked 0
  set length_trunk 0
  set length_access 0
  set trunk_shapes {}
  foreach net $trunk {
    incr checked
    set boxes [spm_rules_wire_boxes $net]
    if {![llength $boxes]} {
      incr violations
      spm_rules_note "trunk: [$net getName] has no wires, so neither its layers nor its spacing are judged"
      continue
    }

    # Check every wire off the trunk layers
    set access [spm_rules_access_cells $net $grid_x $grid_y]
    foreach box $boxes {
      lassign $box layer_name xlo ylo xhi yhi
      set length [expr {max($xhi - $xlo, $yhi - $ylo)}]
      if {$layer_name in $allowed} {
        set judged [expr {![spm_rules_within_access $access $grid_x $grid_y $box]}]
        lappend trunk_shapes [list [$net getId] [$net getName] $layer_name $xlo $ylo $xhi $yhi $judged]
        incr length_trunk $length
        continue
      }
      if {[spm_rules_in_access $access $grid_x $grid_y $box]} {
        incr length_access $length
        continue
      }
      incr violations
      if {$violations <= 20} {
        spm_rules_note "trunk: [$net getName] has [spm_rules_box_text $box] outside pin access"
      }
    }
  }
  spm_rules_note "trunk: [spm_rules_microns $length_trunk] um of shapes on [join $allowed { and }],\
    [spm_rules_microns $length_access] um in pin access"

  # Measure the spacing
  incr violations [spm_rules_check_trunk_spacing $trunk_shapes]
  return [list $checked $violations]
}

proc spm_rules_report {} {
  set site [spm_rules_site]
  spm_rules_note "site [$site getName] width [spm_rules_microns [$site getWidth]] um\
    height [spm_rules_microns [$site getHeight]] um, from the cell LEF"
  spm_rules_describe_tracks

  set failed 0
  foreach {item check} {padding spm_rules_check_padding tracks spm_rules_check_tracks trunk spm_rules_check_trunk} {
    lassign [$check] checked violations
    if {$violations} {
      set verdict FAIL
      incr failed
    } else {
      set verdict pass
    }
    spm_rules_note [format "%-8s %-4s %d checked, %d violations" $item $verdict $checked $violations]
  }
  if {$failed} {
    error "rules: $failed of 3 rules violated"
  }
  spm_rules_note "all rules met"
}
