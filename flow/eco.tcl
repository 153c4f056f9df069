# Routed database ECO

read_db $::env(ECO_INPUT)

# Rename nets that share an instance's name
# insert_buffer numbers its buffers and their nets from one counter, so a net
# can take the name of another buffer. Verilog then sees one name twice.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] != "NULL" } {
    $net rename "${name}_net"
    incr renamed
  }
}
utl::info FLW 960 "Nets renamed apart from instances: $renamed"

write_db $::env(ECO_OUTPUT)
