# Flat timing of hj_engine with its four partitions, one mode and one corner a session

set mode $::env(SIGNOFF_MODE)
set corner $::env(CORNER)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 100.0}]

# Libraries of the corner
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {![llength $libs]} {
  puts "flat timing: FAIL, no $corner libraries in $lib_dir"
  exit 1
}
foreach file $libs {
  read_liberty $file
}
set macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macros {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# Both levels' netlists, linked at the top
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design hj_engine

read_spef $::env(TOP_SPEF)
foreach partition {u_part0 u_part1 u_part2 u_part3} {
  read_spef -path $partition $::env(PARTITION_SPEF)
}

# The port budgets count from the clocks' mean arrival, which needs the propagated tree.
set ::clock_tree_built 1
read_sdc constraints/hj_engine.sdc
set_propagated_clock [all_clocks]

# In shift, scan_en is left free, so that every clock gate passes edges and every register's shift and capture
# paths are timed at the shift period. Held at 1, the gates' test enable stops their clocks in the timer, and
# 3,168 registers went untimed.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Inside the partitions the BIST select is held on their own mode register, as their constraints hold it.
if {$bist_select ne "-"} {
  set select_pins [get_pins -quiet {u_part*/u_bist.mode_q$*/QN}]
  set select_value [expr {!$bist_select}]
  if {![llength $select_pins]} {
    set select_pins [get_pins {u_part*/u_bist.mode_q*/Q}]
    set select_value $bist_select
  }
  set_case_analysis $select_value $select_pins
}

# The partitions' macros carry the same derate for a typical-only view as the top's.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Slack
# The timer returns seconds; the report is in ps.
set setup_wns [expr {1e12 * [sta::worst_slack_cmd max]}]
set setup_tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
set hold_wns [expr {1e12 * [sta::worst_slack_cmd min]}]
set hold_tns [expr {1e12 * [sta::total_negative_slack_cmd min]}]
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# Spread of clk arrival over every flop clocked by clk, through both levels
# A register whose clock the mode's case analysis stops has no arrival (an infinite one), and is left out.
set arrivals {}
set stopped 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend arrivals $arrival
  } else {
    incr stopped
  }
}
if {![llength $arrivals]} {
  puts "flat timing: FAIL, no clk register found"
  exit 1
}
set arrivals [lsort -real $arrivals]
set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]

set failed 0
if {$setup_wns < 0 || $hold_wns < 0 || $skew > $skew_limit} {
  set failed 1
}
puts [format "flat %s %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f), clk skew %.1f ps over %d flops (%d without a clock in this mode): %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $skew [llength $arrivals] $stopped [expr {$failed ? "FAIL" : "pass"}]]
exit $failed
