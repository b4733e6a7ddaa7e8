# hj_engine in the mode that SIGNOFF_MODE names (func, shift, capture or bist)

source [file join [file dirname [info script]] common.sdc]

# Macros with only a typical view
foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The partition's own timing view counts as typical only where it has a single corner. The layout writes slow,
# typical and fast views; PARTITION_CORNERS=1 marks a view of one corner.
set partition_corners 3
if {[info exists ::PARTITION_CORNERS]} {
  set partition_corners $::PARTITION_CORNERS
} elseif {[info exists ::env(PARTITION_CORNERS)]} {
  set partition_corners $::env(PARTITION_CORNERS)
}
set partition_view [get_lib_cells -quiet */hj_partition]
if {$partition_corners == 1 && [llength $partition_view]} {
  set_timing_derate -early -cell_delay 0.90 $partition_view
  set_timing_derate -late -cell_delay 1.10 $partition_view
}

# BIST select
if {$bist_select ne "-"} {
  set select_pins [get_pins -quiet {u_test.u_bist_ctrl.bist_mode$*/QN}]
  set select_value [expr {!$bist_select}]
  if {![llength $select_pins]} {
    set select_pins [get_pins {u_test.u_bist_ctrl.bist_mode*/Q}]
    set select_value $bist_select
  }
  # The staging and queue macros' input muxes and the partitions' bist_mode ports follow the register
  # u_test.u_bist_ctrl.bist_mode, so the mode is held on its output (QN once mapped). The register keeps its
  # name through synthesis and the scan swap. Shift and capture leave it free because a scan load can set it
  # either way.
  set_case_analysis $select_value $select_pins
}

# The result stream's consumer is farther away.
set_load 8 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

# clk
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Ingress stream
set ingress_inputs [get_ports {s_axis_tdata* s_axis_tuser s_axis_tvalid}]
set_input_delay {*}$outside -max 450 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 450 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0 [get_ports s_axis_tready]

# Result stream
set result_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$outside -max 500 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 500 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0 [get_ports m_axis_tready]

if {$mode eq "shift"} {
  # While the chains shift the tester holds both streams' inputs and ignores their outputs.
  set_false_path -from [get_ports {s_axis_tdata* s_axis_tuser s_axis_tvalid m_axis_tready}]
  # While the chains shift the tester holds both streams' inputs and ignores their outputs.
  set_false_path -to [get_ports {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid}]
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

# pclk
# In shift the tester drives pclk with clk, in phase, so that the chains cross between them as in one domain.
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]
set outside [at_mean_arrival pclk]

# APB
set apb_budget [expr {0.4 * $pclk_period}]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$outside -max $apb_budget $apb_inputs
set_input_delay {*}$outside -min 0 $apb_inputs
set_output_delay {*}$outside -max $apb_budget $apb_outputs
set_output_delay {*}$outside -min 0 $apb_outputs

# tck
create_clock -name tck -period $tck_period [get_ports tck]
set_clock_uncertainty -setup 30 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]
set outside [at_mean_arrival tck]

# TAP
set tap_budget [expr {0.4 * $tck_period}]
set_input_delay {*}$outside -max $tap_budget [get_ports {tms tdi}]
set_input_delay {*}$outside -min 0 [get_ports {tms tdi}]
# tdo changes on the falling edge of tck, so its budget counts from that edge.
set_output_delay {*}$outside -clock_fall -max $tap_budget [get_ports tdo]
set_output_delay {*}$outside -clock_fall -min 0 [get_ports tdo]

# Asynchronous resets
# Each reset reaches the logic through a synchronizer, or the TAP's asynchronous clear. It gets an input delay
# on the clock it mostly serves only so that it counts as constrained; the bound below replaces that check.
set_input_delay -clock clk 0 [get_ports {rst_n por_n}]
set_input_delay -clock pclk 0 [get_ports presetn]
set_input_delay -clock tck 0 [get_ports trst_n]
# The resets have no clock of their own, so their delay is bounded by the period of the fastest clock they
# reach: clk for all but presetn.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n por_n trst_n}]
# The same resets are asynchronous, so no hold check applies from them.
set_false_path -hold -from [get_ports {rst_n por_n trst_n}]
# presetn reaches only the pclk synchronizer, so it is bounded by pclk's period.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# presetn is asynchronous, so no hold check applies from it.
set_false_path -hold -from [get_ports presetn]

# Crossings
# The APB bridge's handshake and the TAP's command toggle and status pass between asynchronous clocks through
# synchronizers, with their data held while the request is open. Each crossing is bounded by one period of clk,
# the faster side, so that held data settles before the synchronized request is seen.
set crossing_bound $clk_period
if {$mode ne "shift"} {
  # clk and pclk are asynchronous outside shift.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks pclk]
  # clk and pclk are asynchronous outside shift.
  set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks pclk] -to [get_clocks clk]
  # A crossing between asynchronous clocks has no hold relation.
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
  # A crossing between asynchronous clocks has no hold relation.
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
}
# tck is asynchronous to clk in every mode.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks clk] -to [get_clocks tck]
# tck is asynchronous to clk in every mode.
set_max_delay -ignore_clock_latency $crossing_bound -from [get_clocks tck] -to [get_clocks clk]
# A crossing between asynchronous clocks has no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# A crossing between asynchronous clocks has no hold relation.
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
