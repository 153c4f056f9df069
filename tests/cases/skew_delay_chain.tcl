# Clock skew case: one flop clocked through a chain of buffers

# Read DATABASE and write OUTPUT with the first flop's clock pin behind six buffers
read_db $::env(DATABASE)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL" && [string match *DFF* [[$inst getMaster] getName]]} {
    set flop $inst
    break
  }
}
set clock_pin [$flop findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
lassign [$flop getLocation] x y

# Chain six buffers between the leaf net and the flop
for {set stage 0} {$stage < 6} {incr stage} {
  set stage_buffer [odb::dbInst_create $block $buffer delay_chain_$stage]
  $stage_buffer setLocation $x $y
  $stage_buffer setPlacementStatus PLACED
  [$stage_buffer findITerm A] connect $net
  set net [odb::dbNet_create $block delay_chain_net_$stage]
  [$stage_buffer findITerm Y] connect $net
}
$clock_pin connect $net
puts "delayed [$flop getName] behind six buffers"
write_db $::env(OUTPUT)
