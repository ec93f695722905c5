# an instance that shares its name with a net, such as the clock root buffers, stops Yosys from reading the
# final netlist, so the instance takes a suffix
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    utl::info FLW 960 "instance $name renamed ${name}_cell"
  }
}
