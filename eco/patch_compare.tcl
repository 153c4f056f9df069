# Register comparison of the release and patched RTL

# Both designs are read flat, with the clock gate and the macros as models that
# are equal on both sides. Only register outputs and ports are matched, so an
# unproven point is a register whose next state or an output whose value differs
# when every register and input is equal.
set release_root $::env(RELEASE_ROOT)
set patched_root $::env(PATCHED_ROOT)
set models $::env(COMPARE_MODELS)
set work $::env(COMPARE_DIR)

proc read_design { root name models } {
  set files [list $root/rtl/spm_pkg.sv]
  foreach file [lsort [glob $root/rtl/*.sv]] {
    if { [file tail $file] != "spm_pkg.sv" } {
      lappend files $file
    }
  }
  yosys read_verilog $models
  yosys read_slang {*}$files --top spm
  yosys hierarchy -top spm
  yosys proc
  yosys memory
  yosys flatten
  yosys opt_clean
  yosys rename spm $name
  yosys design -stash $name
}

# Read both designs
read_design $release_root release $models
read_design $patched_root patched $models

# Leave out every wire but register outputs and ports
yosys design -load release
set kept [yosys tee -q -s result.string select -list t:*dff* %x:+\[Q\] t:*dff* %d x:* %u]
set every [yosys tee -q -s result.string select -list w:*]
set kept_names [dict create]
foreach name [split [string trim $kept] "\n"] {
  dict set kept_names $name 1
}
set stream [open $work/left_out.txt w]
set left_out 0
foreach name [split [string trim $every] "\n"] {
  if { ![dict exists $kept_names $name] } {
    puts $stream [string map {\\ {}} [lindex [split $name /] end]]
    incr left_out
  }
}
close $stream
puts "patch compare: [dict size $kept_names] register outputs and ports matched, $left_out wires left out"

# Prove each matched point
yosys design -reset
yosys design -copy-from release -as release release
yosys design -copy-from patched -as patched patched
yosys equiv_make -blacklist $work/left_out.txt release patched equiv
yosys hierarchy -top equiv
yosys equiv_simple
yosys equiv_induct
yosys tee -o $work/equiv_status.txt equiv_status

# Write the points that differ
set stream [open $work/equiv_status.txt]
set text [read $stream]
close $stream
if { ![regexp {Of those cells (\d+) are proven and (\d+) are unproven} $text -> proven unproven] } {
  error "patch compare: no result in equiv_status"
}
set changed {}
foreach line [split $text "\n"] {
  if { [regexp {Unproven \$equiv \S+ \\(\S+)_gold( \[(\d+)\])? } $line -> name bit index] } {
    lappend changed [expr { $bit == "" ? $name : "$name\[$index\]" }]
  } elseif { [string match "*Unproven*" $line] } {
    error "patch compare: unread line: $line"
  }
}
if { [llength $changed] != $unproven } {
  error "patch compare: [llength $changed] points read of $unproven unproven"
}
set stream [open $work/changed.txt w]
puts $stream [join [lsort $changed] "\n"]
close $stream
puts "patch compare: $proven points equal, $unproven differ"
