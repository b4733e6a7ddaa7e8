source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir timing.tcl]

load_checkpoint 8_route_global
read_corner_libraries
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]
read_test_constraints

set report $build_dir/9_route.rpt
file delete $report

source [file join $flow_dir rail_cuts.tcl]

# Fillers
# Decap and filler cells go in ahead of the route, so that the router keeps its wires clear of their metal.
# The placer matches each gap's threshold voltage to its neighbours.
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supplies
check_placement

# Detailed route
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
# Trial runs can bound the route's wall time by route_time_limit (seconds) in their FLOW_VARS file.
set limit {}
if {[info exists route_time_limit]} {
  set limit [list -droute_time_limit $route_time_limit]
}
set keep_outs [add_rail_cut_keep_outs]
detailed_route -output_drc $build_dir/9_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1 {*}$limit
set drc_count [detailed_route_num_drvs]
remove_rail_cut_keep_outs $keep_outs
set wiring_faults [check_wiring]

# Antennas
set antenna_count [check_antennas -report_file $build_dir/9_route_antenna.rpt]

set file [open $report a]
puts $file "Router DRC markers: $drc_count"
puts $file "Antenna violations: $antenna_count"
puts $file "Wiring faults (opens, dead ends, rings): $wiring_faults"
close $file

# The database and DEF are written ahead of extraction, which drops the router's patches.
save_checkpoint 9_route 1
# The netlist leaves out the cells without logic: fillers, decap cells and taps.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/9_route.v

# Timing on the router's own extraction
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $build_dir/9_route.spef
report_corners $report "After detailed route, extracted"
tee -file $report -append -quiet {report_design_area}

# A level may leave markers to the sign-off record (route_marker_limit in its settings).
set marker_limit [expr {[info exists route_marker_limit] ? $route_marker_limit : 0}]
if {$drc_count > $marker_limit} {
  error "$drc_count router DRC markers, more than $marker_limit; see $build_dir/9_route_drc.rpt"
}
