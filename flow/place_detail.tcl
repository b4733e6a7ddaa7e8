source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 5_scan_stitch
read_timing_libraries SS
read_constraints
set_repair_cells

# Repair and legalize
estimate_parasitics -placement
# scan_en is held by case analysis in every mode but shift, and still needs its buffer tree.
repair_design -case_ports
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement
global_connect
check_supplies

# Reports at SS
estimate_parasitics -placement
set report $build_dir/6_place_detail.rpt
tee -file $report -quiet {report_worst_slack -max -digits 1}
tee -file $report -append -quiet {report_tns -digits 1}
set paths [find_timing_paths -path_delay max -group_path_count 5 -sort_by_slack]
set file [open $report a]
puts $file "\nWorst setup paths (ps)"
foreach path [lrange $paths 0 4] {
  puts $file [format "%9.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $file ""
close $file
set worst_end [get_property [lindex $paths 0] endpoint]
tee -file $report -append -quiet [list report_checks -path_delay max -to $worst_end -digits 1 -fields {fanout slew}]
tee -file $report -append -quiet {report_design_area}
tee -file $report -append -quiet {report_cell_usage}

# Placed instances and utilization as sign-off counts them: cells, taps and macros over the core
set block [ord::get_db_block]
set instances 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  incr instances
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set summary [format "placed instances %d, utilization %.3f" $instances [expr {$area / [core_area]}]]
set file [open $report a]
puts $file $summary
close $file
puts [exec head -30 $report]
puts $summary

save_checkpoint 6_place_detail 1

# Picture of the placed layout
set ::env(PICTURE_DEF) $build_dir/6_place_detail.def
set ::env(PICTURE_PNG) $build_dir/6_place_detail.png
set ::env(PICTURE_RESOLUTION) $picture_resolution
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -exit -no_init [file join $flow_dir picture.tcl] >@ stdout 2>@ stderr
