# Trunk spacing case: a signal wire beside a trunk wire

# Read the routed DATABASE and write OUTPUT with a new signal net whose 1 um M5 wire runs
# beside the middle of a trunk net's M5 wire outside pin access, 1.5 LEF spacings from it.
# M5 is used because on M6 such a wire beside a trunk on a middle track also lies in a
# reserved track's band.
source [file join [file dirname [file normalize [info script]]] .. .. checks load.tcl]
check_load_database $::env(DATABASE)
check_load_liberty SS
source [file join [file dirname [file normalize [info script]]] .. .. flow rules.tcl]

set block [spm_rules_block]
set cells [$block getGCellGrid]
set grid_x [$cells getGridX]
set grid_y [$cells getGridY]
set layer [spm_rules_layer M5]
set half [expr {[$layer getWidth] / 2}]
set gap [expr {3 * [$layer getSpacing] / 2}]
set length [[ord::get_db_tech] getDbUnitsPerMicron]

# Find a vertical trunk wire on M5 at least 4 um long outside pin access
set target ""
foreach net [spm_rules_trunk_nets] {
  set access [spm_rules_access_cells $net $grid_x $grid_y]
  foreach box [spm_rules_wire_boxes $net] {
    lassign $box layer_name xlo ylo xhi yhi form
    if {$layer_name ne "M5" || $form ne "wire" || $yhi - $ylo < 4 * $length} continue
    if {[spm_rules_within_access $access $grid_x $grid_y $box]} continue
    set target [list $net $box]
    break
  }
  if {$target ne ""} break
}
if {$target eq ""} {
  error "no trunk wire on M5 of 4 um outside pin access"
}
lassign $target net box
lassign $box layer_name xlo ylo xhi yhi

# Route the new net to its right
set x [expr {$xhi + $gap + $half}]
set y [expr {($ylo + $yhi) / 2}]
set probe [odb::dbNet_create $block trunk_spacing_probe]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $probe]
$encoder newPath $layer ROUTED
$encoder addPoint $x [expr {$y - $length / 2}]
$encoder addPoint $x [expr {$y + $length / 2}]
$encoder end
puts "added trunk_spacing_probe on M5 at x [spm_rules_microns $x] um, [spm_rules_microns $gap] um right of\
  [$net getName] [spm_rules_box_text $box]"
write_db $::env(OUTPUT)
