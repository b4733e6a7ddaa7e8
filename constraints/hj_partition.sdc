# hj_partition in the mode that SIGNOFF_MODE names (func, shift, capture or bist)

source [file join [file dirname [info script]] common.sdc]

# Macros with only a typical view
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# BIST select
if {$bist_select ne "-"} {
  set select_pins [get_pins -quiet {u_bist.mode_q$*/QN}]
  set select_value [expr {!$bist_select}]
  if {![llength $select_pins]} {
    set select_pins [get_pins {u_bist.mode_q*/Q}]
    set select_value $bist_select
  }
  # The macros' input muxes follow the register u_bist.mode_q, which only samples the bist_mode port, so the
  # mode is held on that register's output (QN once mapped). The register keeps its name through synthesis and
  # the scan swap. Shift and capture leave it free because a scan load can set it either way.
  set_case_analysis $select_value $select_pins
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request, response, reset and BIST ports
# The top registers each of these ports in one channel stage, and the partition registers them on its own side.
# Of the 1000 ps cycle the top takes 400 ps (clock to output and the wire to the pin), the clock skew between
# the levels 100 ps and a reserve 100 ps, so 600 ps lie outside the partition and 400 ps, its own 30 ps of
# uncertainty included, inside it.
set channel_inputs [get_ports {rst_n bist_rst_n req_* bist_mode bist_start}]
set channel_outputs [get_ports {rsp_* bist_busy bist_done bist_fail*}]
set_input_delay {*}$outside -max 600 $channel_inputs
set_input_delay {*}$outside -min 0 $channel_inputs
set_output_delay {*}$outside -max 600 $channel_outputs
set_output_delay {*}$outside -min 0 $channel_outputs
if {$mode eq "shift"} {
  # While the chains shift, every register on both sides takes its scan input, so nothing that crosses these
  # ports is captured.
  set_false_path -from $channel_inputs
  # While the chains shift, every register on both sides takes its scan input, so nothing that crosses these
  # ports is captured.
  set_false_path -to $channel_outputs
}

# Scan ports
set scan_budget [expr {0.4 * $clk_period}]
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set scan_outputs [get_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_budget $scan_inputs
  set_input_delay {*}$outside -min 0 $scan_inputs
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
} else {
  # Outside shift the tester holds the chain inputs still, so they are taken as 0.
  set_case_analysis 0 [get_ports scan_in*]
  set_output_delay {*}$outside -max $scan_budget $scan_outputs
  set_output_delay {*}$outside -min 0 $scan_outputs
  # Outside shift nobody samples the chain outputs, and a chain that ends on a lockup latch opens half a cycle
  # late, so no path to them is timed.
  set_false_path -to $scan_outputs
}
