# Router hooks, sourced by flow/setup.tcl through LAYOUT_HOOKS

# The router's repair leaves nets of ports under set_case_analysis unbuffered unless told (RSZ-9702), and the
# scan_mode nets to u_part2 and u_part3 then reached 0.94 ns of slew (signoff-top-1).
proc repair_static_nets {} {
  repair_design -case_ports
}
