source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir timing.tcl]

load_checkpoint 7_cts
read_corner_libraries
set ::clock_tree_built 1
# The constraints are read again once the placement's parasitics stand, for the port budgets.
read_tree_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_tree_constraints
set_propagated_clock [all_clocks]
read_test_constraints {estimate_parasitics -placement}
set_repair_cells

set report $build_dir/8_route_global.rpt
file delete $report
set congestion_report $build_dir/8_route_global_congestion.rpt

# Layers and capacity
# The two lowest layers keep a quarter of their tracks in reserve for pin access, the layers above only a
# tenth, because the top's channels and corridor need their tracks.
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
set_global_routing_layer_adjustment M$bottom-M[expr {$bottom + 1}] 0.25
set_global_routing_layer_adjustment M[expr {$bottom + 2}]-M$top 0.10

# Overflow of a full global route, with its table in the report
proc route_and_count {report congestion_report} {
  file delete $congestion_report
  tee -variable route_log [list global_route -congestion_report_file $congestion_report -allow_congestion -verbose]
  set overflow -1
  set table {}
  foreach line [split $route_log "\n"] {
    if {[regexp {^(Layer|-{5}|M\d|Total)} $line]} {
      lappend table $line
    }
    if {[regexp {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow < 0} {
    error "global route printed no congestion table"
  }
  if {![file exists $congestion_report]} {
    close [open $congestion_report w]
  }
  set file [open $report a]
  puts $file "\nGlobal route overflow: $overflow"
  puts $file [join $table "\n"]
  close $file
  return $overflow
}

route_and_count $report $congestion_report
estimate_parasitics -global_routing
report_corners $report "After global route"

# Repairs on the global routes
# A level may leave its repairs to the ECO stage (global_route_repairs 0), or repair slew, capacitance and
# fanout here to their limits alone (global_route_repairs limits): at the top the full repair buffered 6,562
# nets into and over the partitions that no limit asked for, and the global route then overflowed on 1,728
# gcell edges (trial on route-top-4's tree).
global_route -start_incremental
if {![info exists global_route_repairs] || $global_route_repairs ne "0"} {
  if {[info exists global_route_repairs] && $global_route_repairs eq "limits"} {
    repair_static_nets_on_routes
  } else {
    repair_static_nets
  }
  # A level may leave setup and hold to the ECO stage (global_route_timing_repair 0), which times on the
  # sign-off's extraction.
  if {![info exists global_route_timing_repair] || $global_route_timing_repair} {
    repair_timing -setup
    # Delay cells serve hold repair alone: as buffers on late paths they are slow.
    unset_dont_use {HB*}
    # At the top, ends that still meet the margin are left alone: padding them again after the tree's repair
    # added over 3,000 cells there.
    set hold_scope [expr {$design eq "hj_engine" ? "-hold_missed_only" : ""}]
    repair_timing -hold -hold_margin $hold_margin {*}$hold_scope
    set_dont_use {HB*}
  }
}

# Port buffers
# Every port but the clocks meets a buffer or an inverter. This comes after the repairs, which remove buffers on
# late paths and left a few inputs on logic; the scan outputs come straight from the chains' lockup latches.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    set cell [[[$iterm getInst] getMaster] getName]
    if {([$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]) && ![regexp {^(BUF|INV|HB)} $cell]} {
      set bare 1
    }
  }
  if {!$bare} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [microns [expr {min(max($x, [$core xMin]), [$core xMax])}]] \
    [microns [expr {min(max($y, [$core yMin]), [$core yMax])}]]]
  set name port_buffer_[regsub -all {\W} [get_full_name $port] _]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name \
      -location $location
  } else {
    insert_buffer -load_pins [list $port] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $name -net_name $name \
      -location $location
  }
  puts "[get_full_name $port]: $name"
}

detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_supplies
check_placement

# Final route, the one that detailed routing follows
set overflow [route_and_count $report $congestion_report]
estimate_parasitics -global_routing
report_corners $report "After repair on global routes"
tee -file $report -append -quiet {report_design_area}
report_hold_area $report

save_checkpoint 8_route_global
write_guides $build_dir/8_route_global.guide

# Overflow maps: the whole outline, and at the top the channel between u_part0 and u_part1
proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set outline {}
foreach point [outline_points] {
  lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
}
set blocks [join [lmap inst [block_macros] {box_microns [$inst getBBox]}] ";"]
set windows [list congestion [box_microns [[ord::get_db_block] getDieArea]]]
if {$design eq "hj_engine"} {
  set upper [[[ord::get_db_block] findInst u_part0] getBBox]
  set lower [[[ord::get_db_block] findInst u_part1] getBBox]
  lappend windows channel [format "%.3f %.3f %.3f %.3f" 0.0 [expr {[microns [$lower yMax]] - 15}] \
    [expr {[microns [$lower xMax]] + 30}] [expr {[microns [$upper yMin]] + 15}]]
}
foreach {name window} $windows {
  exec klayout -zz -r [file join $flow_dir congestion_map.py] -rd outline=$outline -rd blocks=$blocks \
    -rd congestion=$congestion_report -rd window=$window -rd out=$build_dir/8_route_global_$name.png \
    >@ stdout 2>@ stderr
}

# Levels may leave the detailed router a few mild overflows (overflow_limit in their settings).
set limit [expr {[info exists overflow_limit] ? $overflow_limit : 0}]
if {$overflow > $limit} {
  error "global route overflows on $overflow gcell edges, more than $limit; see $congestion_report"
}
