# Slow-corner timing view of a synthesized level, for checking the top before the partition is laid out

set design $::env(DESIGN)

foreach file [lsort [glob $::env(LIB_DIR)/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $::env(PLATFORM_DIR)/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST)
link_design $design

# Functional mode, without port drivers, which the view would count into every arc.
set ::env(SIGNOFF_MODE) func
set ::env(PORT_DRIVERS) 0
read_sdc constraints/$design.sdc
write_timing_model -library_name ${design}_synth_ss -cell_name $design $::env(VIEW)
