# Faulty copy of the views

set root [file dirname [file dirname [file normalize [info script]]]]
set views [file normalize $::env(VIEWS)]
set output [file normalize $::env(OUTPUT)]
file mkdir $output

# Move a pin of the abstract one M4 track south
set pin pix_valid
set stream [open [file join $views spm.lef] r]
set text [read $stream]
close $stream
set start [string first "  PIN $pin\n" $text]
if {$start < 0} {
  error "fault: no pin $pin in the abstract"
}
if {![regexp -indices -start $start {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $text whole xlo ylo xhi yhi]} {
  error "fault: no shape on pin $pin"
}
set numbers [lmap span [list $xlo $ylo $xhi $yhi] {string range $text {*}$span}]
lassign $numbers x1 y1 x2 y2
set moved [format "RECT  %s %.3f %s %.3f ;" $x1 [expr {$y1 - 0.048}] $x2 [expr {$y2 - 0.048}]]
set text [string replace $text [lindex $whole 0] [lindex $whole 1] $moved]
set stream [open [file join $output spm.lef] w]
puts -nonewline $stream $text
close $stream
puts "fault: $pin moved from $y1 to [expr {$y1 - 0.048}] um"

# Ship the repository's functional SDC, which sources the sign-off's procedures
file copy -force [file join $root constraints spm_func.sdc] [file join $output spm_func_SS.sdc]
puts "fault: spm_func_SS.sdc is constraints/spm_func.sdc"

# Turn VDD back into an input pin of the SS timing view
set stream [open [file join $views spm_SS.lib] r]
set text [read $stream]
close $stream
if {![regsub {pg_pin\("VDD"\) \{[^\}]*\}} $text "pin(\"VDD\") \{\n      direction : input;\n      capacitance : 0.0000;\n    \}" text]} {
  error "fault: no pg_pin VDD in spm_SS.lib"
}
set stream [open [file join $output spm_SS.lib] w]
puts -nonewline $stream $text
close $stream
puts "fault: VDD is an input pin of spm_SS.lib"
