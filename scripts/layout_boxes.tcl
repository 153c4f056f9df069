# Layout boxes for a picture

read_db $::env(DATABASE)
set block [ord::get_db_block]
set out [open $::env(BOXES) w]

# Outline
set die [$block getDieArea]
puts $out "die x [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Macros, taps and cells by unit
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set name [string map {\\ ""} [$inst getName]]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set kind macro
    set group x
  } elseif {$type eq "CORE_WELLTAP" || [string match "*FILL*" [$master getName]]} {
    continue
  } else {
    set kind cell
    set group logic
    if {[string first . $name] >= 0} {
      set group [lindex [split $name .] 0]
      regsub {\[.*} $group "" group
    }
  }
  puts $out "$kind $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
