source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir timing.tcl]

load_checkpoint 9_route
read_corner_libraries
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]
read_test_constraints
set_repair_cells
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set report $build_dir/10_eco.rpt
file delete $report
report_corners $report "Routed, before the ECO"

# Cells and their masters before the repairs
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repairs on the extracted routes
# Only the cells that the repairs add or resize may move in legalization.
remove_fillers
global_route -start_incremental
repair_timing -setup
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
set_dont_use {HB*}

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "cells added or resized by the ECO: [llength $changed]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
source [file join $flow_dir rail_cuts.tcl]

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted {}
foreach inst [concat $changed $moved_cells] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets routed again: [dict size $rerouted]"
global_route -end_incremental -allow_congestion
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_supplies

set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {(M\d+)-(M\d+)} $signal_layers -> bottom_layer top_layer
set keep_outs [add_rail_cut_keep_outs]
detailed_route -output_drc $build_dir/10_eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
set drc_count [detailed_route_num_drvs]
remove_rail_cut_keep_outs $keep_outs
set wiring_faults [check_wiring]

set file [open $report a]
puts $file "Cells added or resized: [llength $changed]"
puts $file "Router DRC markers: $drc_count"
puts $file "Wiring faults (opens, dead ends, rings): $wiring_faults"
close $file

save_checkpoint 10_eco 1
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/10_eco.v

extract_parasitics -for_timing
write_spef $build_dir/10_eco.spef
report_corners $report "After the ECO, extracted"
tee -file $report -append -quiet {report_design_area}
report_hold_area $report

# A level may leave markers to the sign-off record (route_marker_limit in its settings).
set marker_limit [expr {[info exists route_marker_limit] ? $route_marker_limit : 0}]
if {$drc_count > $marker_limit} {
  error "$drc_count router DRC markers, more than $marker_limit; see $build_dir/10_eco_drc.rpt"
}
