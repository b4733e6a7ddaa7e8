# Router hooks, sourced by flow/setup.tcl through LAYOUT_HOOKS

# The router's repair leaves nets of ports under set_case_analysis unbuffered unless told (RSZ-9702), and the
# scan_mode nets to u_part2 and u_part3 then reached 0.94 ns of slew (signoff-top-1).
proc repair_static_nets {} {
  repair_design -case_ports
}

# On global routes the router's repair also buffers nets into and over the partitions for its own edge rate
# against switching neighbours (RSZ-9972), which no limit asks for: on route-top-4's tree it put 6,705 buffers
# on 6,562 nets, and the global route then overflowed on 1,728 gcell edges. Those cures stay off for this
# repair alone (set_signoff_parts -noise_cures 0); the rest of the flow keeps the router's defaults.
proc repair_static_nets_on_routes {} {
  set_signoff_parts -noise_cures 0
  repair_design -case_ports
  set_signoff_parts -reset
}
