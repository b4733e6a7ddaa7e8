# Writes the netlist of a layout checkpoint (CHECKPOINT) to NETLIST

read_db $::env(CHECKPOINT)
write_verilog $::env(NETLIST)
