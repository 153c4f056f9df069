# Floorplan case: a pin out of order, a bank turned, a tap in a keep-out and a tall die

# Read DATABASE and write OUTPUT with the three faults
read_db $::env(DATABASE)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Move the northmost west pin to the bottom of the edge
set bterm [$block findBTerm pix_frame_start]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set xlo [$box xMin]
set xhi [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $bterm]
odb::dbBox_create $pin $layer $xlo [$core yMin] $xhi [expr {[$core yMin] + $height}]
$pin setPlacementStatus PLACED
puts "moved pix_frame_start to the south end of the west edge"

# Turn one mirrored line bank back to R0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *line_banks* [$inst getName]] && [$inst getOrient] eq "MY"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "turned [$inst getName] to R0"
    break
  }
}

# Put a tap inside the first macro's halo
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro [$inst getBBox]
    break
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$macro xMax] + 540}] [$macro yMin]
    puts "moved [$inst getName] next to the macro"
    break
  }
}
# Raise the die's north edge by 10 um
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + 10000}]]
puts "raised the north edge of the die by 10 um"

write_db $::env(OUTPUT)
