# A net named like a cell (the frozen flow's port clock buffers drive nets of their own names) reads
# as one object in Verilog, so such nets get a suffix before the netlist is written.
proc rename_clashing_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      while {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
        append new_name _
      }
      $net rename $new_name
      incr renamed
    }
  }
  return $renamed
}
