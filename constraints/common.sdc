# Mode, derates, port drivers and scan controls for both levels

set mode func
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# clk period, scan_mode, scan_en and BIST select by mode
switch -- $mode {
  func    { lassign {1000  0 0 0} clk_period scan_mode_value scan_en_value bist_select }
  shift   { lassign {10000 1 1 -} clk_period scan_mode_value scan_en_value bist_select }
  capture { lassign {1000  1 0 -} clk_period scan_mode_value scan_en_value bist_select }
  bist    { lassign {1000  0 0 1} clk_period scan_mode_value scan_en_value bist_select }
  default { error "SIGNOFF_MODE is $mode, not one of func, shift, capture, bist" }
}
set pclk_period 10000
set tck_period 20000

# Every figure below is in ps and fF, the units of the ASAP7 cell libraries.
set_units -time ps -capacitance fF

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Ports
# PORT_DRIVERS=0 leaves the drivers out for writing a block's timing views, which would otherwise count the
# driving cell of the clock port into every arc.
set port_drivers 1
if {[info exists ::PORT_DRIVERS]} {
  set port_drivers $::PORT_DRIVERS
} elseif {[info exists ::env(PORT_DRIVERS)]} {
  set port_drivers $::env(PORT_DRIVERS)
}
if {$port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Scan controls
# scan_mode is static while the engine runs and is set by the tester for shift and capture.
set_case_analysis $scan_mode_value [get_ports scan_mode]
# scan_en selects shift, so it is 1 in shift and 0 in every other mode.
set_case_analysis $scan_en_value [get_ports scan_en]
