source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 5_scan_stitch
read_timing_libraries SS
read_constraints
set_repair_cells

# Static controls
# Case analysis holds scan_mode, scan_en and the BIST select constant in func, and the repair leaves a net that
# it holds constant with all its loads: behind the scan_mode port an INVx1 drove the wires to all four
# partitions' pin buffers, 0.97 ns of slew at SS against 0.32 (signoff-top-3). Where a level lists these
# controls (static_controls: ports and pins), their case analysis is lifted for the repair of slew,
# capacitance and fanout, so that each net behind them is buffered for its sinks, and the constraints are read
# again after it.
proc repair_static_trees {} {
  if {![info exists ::static_controls]} {
    repair_static_nets
    return
  }
  unset_case_analysis [get_ports [dict get $::static_controls ports]]
  unset_case_analysis [get_pins [dict get $::static_controls pins]]
  # Without new parasitics the repair still took the nets as constant and left the scan_mode port's net to
  # all four partitions unbuffered (trial layout).
  estimate_parasitics -placement
  repair_static_nets
  read_constraints
}

# Repair and legalize
estimate_parasitics -placement
repair_static_trees
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Static inputs of the blocks
# Each block pin that a port under case analysis drives gets a buffer of its own beside it, whose net is kept,
# so that the repairs only have the wire up to that buffer to drive: they had left the wires to u_part1's and
# u_part3's scan_mode pins with 0.70 ns of slew, against 0.32 (signoff-top-2).
if {[info exists block_static_pins]} {
  foreach inst [block_macros] {
    if {[[$inst getMaster] getName] in $macro_masters} {
      continue
    }
    foreach pin_name $block_static_pins {
      set iterm [$inst findITerm $pin_name]
      lassign [$iterm getAvgXY] found pin_x pin_y
      set box [$inst getBBox]
      set above [expr {$pin_y - [$box yMin] > [$box yMax] - $pin_y}]
      set y [expr {$above ? [$box yMax] + [dbu 1.0] : [$box yMin] - [dbu 1.0]}]
      set name [$inst getName]_${pin_name}_buffer
      insert_buffer -load_pins [list [get_pins [$inst getName]/$pin_name]] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name $name -net_name $name -location [list [microns $pin_x] [microns $y]]
      [$iterm getNet] setDoNotTouch 1
      [[[$iterm getNet] getFirstOutput] getInst] setDoNotTouch 1
    }
  }
  detailed_placement
  estimate_parasitics -placement
  repair_static_trees
  detailed_placement
}

# Buses across a block
# The repairs leave the buffers of a net that crosses a block wherever legalization takes them off the block,
# often at the hub's edge, and the net then runs through the channel. In the chains from the listed cells to a
# block's pins, the buffer that drives a pin goes beside it, the others beside the chain's register, and the
# nets behind the first buffer are kept as they stand, so that later repairs may size their cells but not move
# their buffers.
if {[info exists crossing_stage_cells]} {
  set block [ord::get_db_block]
  set kept 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp $crossing_stage_cells [string map {\\ ""} [$inst getName]]]} {
      continue
    }
    lassign [$inst getLocation] start_x start_y
    set pending {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [list $iterm [$iterm getNet]]
      }
    }
    while {[llength $pending]} {
      set pending [lassign $pending entry]
      lassign $entry driver net
      if {$net eq "NULL" || [$net isDoNotTouch]} {
        continue
      }
      # The register's own output net also feeds the next scan flop, whose hold the repairs must reach.
      set driver_cell [$driver getInst]
      if {$driver_cell ne $inst} {
        $net setDoNotTouch 1
        incr kept
      }
      foreach sink [$net getITerms] {
        set cell [$sink getInst]
        if {[[$cell getMaster] isBlock] && $driver_cell ne $inst} {
          lassign [$sink getAvgXY] found pin_x pin_y
          set box [$cell getBBox]
          set above [expr {$pin_y - [$box yMin] > [$box yMax] - $pin_y}]
          set y [expr {$above ? [$box yMax] + [dbu 1.0] : [$box yMin] - [dbu 1.0]}]
          $driver_cell setLocation $pin_x $y
          incr moved
        } elseif {[$sink isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
          $cell setLocation $start_x $start_y
          foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
              lappend pending [list $iterm [$iterm getNet]]
            }
          }
        }
      }
    }
  }
  detailed_placement
  puts "nets kept from the crossing stages to the blocks: $kept, buffers moved beside the pins they drive: $moved"
}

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
