# Setup margin threshold swaps

# Instances, their masters now and their SLVT twins
# The first six are the fanout cone of search_control.outstanding[26] that
# feeds search_control.stream_template, the last two the repeaters between
# line_banks.gen_bank[6].sram.address_fall[4] and its SRAM address pin.
set swaps {
  _42323_   OR3x4_ASAP7_75t_R    OR3x4_ASAP7_75t_SL
  place2718 BUFx3_ASAP7_75t_L    BUFx3_ASAP7_75t_SL
  place2717 BUFx6f_ASAP7_75t_L   BUFx6f_ASAP7_75t_SL
  _42309_   OAI21x1_ASAP7_75t_R  OAI21x1_ASAP7_75t_SL
  place2725 BUFx2_ASAP7_75t_L    BUFx2_ASAP7_75t_SL
  _42319_   NOR2x1_ASAP7_75t_R   NOR2x1_ASAP7_75t_SL
  wire6708  BUFx12f_ASAP7_75t_R  BUFx12f_ASAP7_75t_SL
  wire6707  BUFx12f_ASAP7_75t_R  BUFx12f_ASAP7_75t_SL
}
set db [ord::get_db]
set block [[$db getChip] getBlock]

# Check every swap before the first edit
# A failed check stops the script with the database still as it was loaded.
foreach {name expected target} $swaps {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1101 "Instance $name is not in the database."
  }
  set master [$inst getMaster]
  if {[$master getName] ne $expected} {
    utl::error FLW 1102 "Instance $name has master [$master getName], not $expected."
  }
  set twin [$db findMaster $target]
  if {$twin eq "NULL"} {
    utl::error FLW 1103 "Master $target of instance $name is not in the database."
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 1104 "Master $target ([$twin getWidth] x [$twin getHeight]) differs in footprint from $expected ([$master getWidth] x [$master getHeight]) on $name."
  }
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $target {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $expected {}]} {
    utl::error FLW 1105 "Master $target of instance $name is not a threshold twin of $expected."
  }
}

# Swap the masters in place
# Each instance must keep its origin and orientation, so its wires stay valid.
foreach {name expected target} $swaps {
  set inst [$block findInst $name]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if {![$inst swapMaster [$db findMaster $target]] || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    utl::error FLW 1106 "Instance $name did not take master $target in place."
  }
  utl::info FLW 1107 "Swapped $name from $expected to $target."
}
utl::info FLW 1108 "Threshold swaps applied: [expr {[llength $swaps] / 3}]"
