# Net names apart from instance names

# insert_buffer numbers its buffers and their nets from one counter, so a net
# can take the name of another buffer. Verilog then sees one name twice.
proc spm_rename_nets { } {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$block findInst $name] != "NULL" } {
      $net rename "${name}_net"
      incr renamed
    }
  }
  utl::info FLW 966 "Nets renamed apart from instances: $renamed"
}

# Run alone on a database, as before the equivalence check after the clock tree
if { [info exists ::env(NAMES_OUTPUT)] } {
  read_db $::env(NAMES_INPUT)
  spm_rename_nets
  write_db $::env(NAMES_OUTPUT)
}
