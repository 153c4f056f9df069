# Abstract with one pin moved

set pin pix_valid
set stream [open $::env(LEF) r]
set text [read $stream]
close $stream

# Move the pin one M4 track south
set start [string first "  PIN $pin\n" $text]
if {$start < 0} {
  error "fault: no pin $pin in $::env(LEF)"
}
if {![regexp -indices -start $start {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text whole xlo ylo xhi yhi]} {
  error "fault: no shape on pin $pin"
}
set numbers [lmap span [list $xlo $ylo $xhi $yhi] {string range $text {*}$span}]
lassign $numbers x1 y1 x2 y2
set moved [format "RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 - 0.048}] $x2 [expr {$y2 - 0.048}]]
set text [string replace $text [lindex $whole 0] [lindex $whole 1] $moved]

set stream [open $::env(OUTPUT) w]
puts -nonewline $stream $text
close $stream
puts "fault: $pin moved from $y1 to [expr {$y1 - 0.048}] um in $::env(OUTPUT)"
