# Writes the netlist of a layout checkpoint (CHECKPOINT) to NETLIST, without the cells that have no logic

read_db $::env(CHECKPOINT)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
