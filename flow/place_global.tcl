source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 3_scan_swap
read_timing_libraries SS
read_constraints
set_repair_cells

check_macros

# Constraint coverage
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts $setup_report
if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $setup_report]} {
  error "check_setup found unconstrained or unclocked logic"
}

global_placement -timing_driven -density $place_density
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_checkpoint 4_place_global 1
