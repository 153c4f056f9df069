# Route across the abstract

# A top of one net places the abstract and routes a net from its west edge to
# its east edge on M6, at the height of reserved track 2000 of the block.
set output [file normalize $::env(OUTPUT)]
file mkdir $output
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF)

# Block size and tracks
set master [[ord::get_db] findMaster spm]
if {$master eq "NULL"} {
  error "probe: $::env(LEF) has no macro spm"
}
set tracks {}
foreach line [split [exec grep -m 40 {^TRACKS} $::env(DEF)] \n] {
  if {[regexp {^TRACKS ([XY]) (-?\d+) DO \d+ STEP (\d+) LAYER (\S+) ;} $line -> axis start step layer]} {
    dict set tracks $layer $axis [list $start $step]
  }
}
if {![dict exists $tracks M6 Y]} {
  error "probe: no M6 tracks in $::env(DEF)"
}

# Place the block a whole number of reserved periods from the top's origin
# The top's tracks then fall on the block's, reserved ones included.
set period [expr {4 * [lindex [dict get $tracks M6 Y] 1]}]
set margin [expr {40 * $period}]
set width [expr {[$master getWidth] + 2 * $margin}]
set height [expr {[$master getHeight] + 2 * $margin}]
set crossing [expr {$margin + [lindex [dict get $tracks M6 Y] 0] + 2000 * [lindex [dict get $tracks M6 Y] 1]}]

set top [file join $output probe.def]
set stream [open $top w]
puts $stream "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;"
puts $stream "DIEAREA ( 0 0 ) ( $width $height ) ;"
dict for {layer axes} $tracks {
  dict for {axis grid} $axes {
    lassign $grid start step
    set span [expr {$axis eq "X" ? $width : $height}]
    puts $stream "TRACKS $axis $start DO [expr {($span - $start) / $step + 1}] STEP $step LAYER $layer ;"
  }
}
puts $stream "COMPONENTS 1 ;\n- block spm + FIXED ( $margin $margin ) N ;\nEND COMPONENTS"
puts $stream "PINS 2 ;"
puts $stream "- west + NET crossing + DIRECTION INPUT + USE SIGNAL + LAYER M6 ( 0 -16 ) ( 200 16 ) + FIXED ( 0 $crossing ) N ;"
puts $stream "- east + NET crossing + DIRECTION OUTPUT + USE SIGNAL + LAYER M6 ( -200 -16 ) ( 0 16 ) + FIXED ( $width $crossing ) N ;"
puts $stream "END PINS\nNETS 1 ;\n- crossing ( PIN west ) ( PIN east ) ;\nEND NETS\nEND DESIGN"
close $stream
read_def $top

# Route
# The global router widens every obstruction of a block by the layer's widest
# spacing (0.072 um on M6 and M7), whatever its DESIGNRULEWIDTH, and rounds each
# blocked piece of a routing cell up to whole tracks. An obstruction that covers
# the block's wires beside a reserved track then covers that track too. It also
# copies the M7 obstructions to M6, which lies between two obstructed layers,
# and the M6 obstructions to M7, the top routing layer. No abstract that keeps
# the block's wires covered leaves it capacity over the block, so it is told to
# go on, and the detailed router, which honours DESIGNRULEWIDTH, takes the track.
set_routing_layers -signal M2-M7
set congestion [file join $output congestion.rpt]
global_route -allow_congestion -congestion_report_file $congestion
set cells [expr {[file exists $congestion] ? [regexp -all {capacity:0 } [exec cat $congestion]] : 0}]
puts "probe: the global route left $cells routing cells with no capacity on the net's path, see $congestion"
detailed_route -output_drc [file join $output probe.drc]

# Check the route
source [file join [file dirname [file dirname [file normalize [info script]]]] flow rules.tcl]
set drc [file join $output probe.drc]
set markers [expr {[file exists $drc] ? [llength [regexp -all -inline -line {^violation type} [exec cat $drc]]] : 0}]
set reserved 0
set other 0
set length 0
set y_start [lindex [dict get $tracks M6 Y] 0]
set x_start [lindex [dict get $tracks M7 X] 0]
foreach box [spm_rules_wire_boxes [[ord::get_db_block] findNet crossing]] {
  lassign $box layer xlo ylo xhi yhi
  if {$xhi <= $margin || $xlo >= $margin + [$master getWidth] || $yhi <= $margin || $ylo >= $margin + [$master getHeight]} continue
  if {$layer eq "M6" && (($ylo + $yhi) / 2 - $y_start) % $period == 0} {
    incr reserved
    incr length [expr {min($xhi, $margin + [$master getWidth]) - max($xlo, $margin)}]
  } elseif {$layer eq "M7" && (($xlo + $xhi) / 2 - $x_start) % $period == 0} {
    incr reserved
  } else {
    incr other
    puts "probe: [spm_rules_box_text $box] is off the reserved tracks"
  }
}
puts "probe: $markers router markers, $reserved shapes on reserved tracks over the block\
  ([spm_rules_microns $length] um on M6 of a [spm_rules_microns [$master getWidth]] um block), $other elsewhere over it"
if {$markers || $other || $length < [$master getWidth]} {
  error "probe: the net does not cross the block cleanly on the reserved tracks"
}
