# Routed database ECO

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# Rename nets that share an instance's name
# insert_buffer numbers its buffers and their nets from one counter, so a net
# can take the name of another buffer. Verilog then sees one name twice.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 960 "Nets renamed apart from instances: $renamed"

# Rename nets that carry a port's name but not the port
# Where the chain reorder gave scan_out its own buffer, the old net keeps the
# name scan_out[K] and feeds logic. The Verilog writer would join it to the port.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if { $port != "NULL" && [$port getNet] != $net } {
    $net rename "[string map {[ _ ] {}} $name]_logic"
    incr renamed
  }
}
utl::info FLW 961 "Nets renamed apart from ports: $renamed"

write_db $::env(ECO_OUTPUT)
