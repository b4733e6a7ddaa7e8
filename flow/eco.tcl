source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir timing.tcl]

# Sessions
# Sign-off times each corner in a session of its own, on OpenRCX's extraction. With both corners in one
# session and the constraints read before the parasitics, the ports' reference register came out 30 ps later
# at FF, and the ECO read hold at the ingress ports 25 ps better than sign-off did (signoff-top-1). The
# router's own extraction also read setup 6 ps better than sign-off's. So the ECO repairs in one session a
# corner, slow then fast, each on parasitics extracted as sign-off extracts them (extract.tcl).
set eco_script [file normalize [info script]]
set eco_corners {SS FF}
# At the top, the fast corner's hold repair reads its new buffers' wires from an estimate. On the build of
# 4ff3a6e it ended at +5.2 ps, and the extraction of the routed ECO then read one scan input at -3.0 ps. The
# top therefore repairs hold at FF a second time, on the extraction of the first pass's routes.
set eco_passes [expr {$design eq "hj_engine" ? {SS FF FF} : $eco_corners}]
# The partition's worst paths, the fan-out of rst_n and bist_rst_n from its ports, kept only 4 ps at SS
# (signoff-partition-3). Its repair aims 10 ps higher, so that timing across both levels has room.
set setup_margin [expr {$design eq "hj_partition" ? 10 : 0}]
set report $build_dir/10_eco.rpt

# Setup ends that the repair leaves
# The repair weighs each change against its area, and on the top's path from the BIST select register to
# u_part3/bist_mode, a chain of small buffers that missed by 3.9 ps in capture at SS, it took every change back
# (route-top-3). Each buffer or inverter on the worst path to an end that still misses then steps up in size,
# within its kind and threshold, while a step gains the end half a picosecond or more, until the end has the
# target in hand. On route-top-3's routed database the inverter behind the register, INVx2 to INVx6, took that
# end to +32.7 ps (trial session on sign-off's extraction).
set late_path_sizes {
  BUF {2 3 4 4f 5 6f 8 10}
  INV {p33 p67 1 2 3 4 5 6}
}

proc worst_setup_slack {end} {
  set path [lindex [find_timing_paths -path_delay max -to $end -sort_by_slack] 0]
  return [get_property $path slack]
}

proc size_up_failing_ends {target} {
  set resized {}
  set paths [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 \
    -sort_by_slack]
  foreach path $paths {
    set end [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
        continue
      }
      set master [get_property $inst ref_name]
      if {![regexp {^(BUF|INV)x(\w+)_ASAP7_75t_(R|L)$} $master -> kind size vt]} {
        continue
      }
      set sizes [dict get $::late_path_sizes $kind]
      if {$size ni $sizes} {
        continue
      }
      set best_master $master
      set best_slack [worst_setup_slack $end]
      foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
        set candidate ${kind}x${larger}_ASAP7_75t_$vt
        replace_cell $inst $candidate
        set slack [worst_setup_slack $end]
        if {$slack < $best_slack + 0.5} {
          break
        }
        set best_slack $slack
        set best_master $candidate
      }
      replace_cell $inst $best_master
      if {$best_master ne $master} {
        lappend resized "[get_full_name $inst] $master -> $best_master"
      }
      if {$best_slack >= $target} {
        break
      }
    }
    puts [format "setup end %s: %.1f ps after sizing" [get_full_name $end] [worst_setup_slack $end]]
  }
  foreach line $resized {
    puts "resized $line"
  }
  return [llength $resized]
}

# Cells on late paths at SS
# The fast corner's hold repair times no slow-corner setup. On the build of 4ff3a6e it turned a BUFx12f behind
# m_axis_tready into an HB1xp67 for three result queue lanes' hold at FF, and the 726 output word registers behind
# that buffer then missed setup at SS by up to 26.8 ps. The slow session therefore lists every cell on the worst
# path to each end within late_path_guard of failing setup, and the fast session keeps those cells as they are.
# Hold buffers may still go in front of the ends that miss hold. The partition has no such list.
set late_path_guard [expr {$design eq "hj_engine" ? 100.0 : 0}]
set late_cell_file $build_dir/10_eco_late_cells.txt

proc write_late_path_cells {file guard} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -slack_max $guard -group_path_count 100000 \
    -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set inst [get_cells -quiet -of_objects [get_property $point pin]]
      if {$inst ne ""} {
        dict set cells [get_full_name $inst] 1
      }
    }
  }
  set channel [open $file w]
  puts $channel [join [dict keys $cells] "\n"]
  close $channel
  puts "cells on paths within $guard ps of failing setup: [dict size $cells]"
}

proc read_late_path_cells {file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  set cells {}
  foreach name $names {
    set inst [get_cells -quiet $name]
    if {$inst ne "" && ![[sta::sta_to_db_inst $inst] isDoNotTouch]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Slew on the routes
# The top repairs slew and capacitance after placement and after the tree, on estimated wires. In a build of
# 788d995 the tree's repairs moved a buffer 64 um away from the INVxp33 that drives it, and sized the inverter
# behind scan_mode down to INVxp33 on a net that case analysis holds constant: sign-off found 29 pins over the
# slew limit at SS, up to 0.62 ns against 0.32. The router's own slew repair at this stage rebuffered
# 2,800 nets of the top (see the repairs below). So the driver of each net over the limit, where it is a buffer or an
# inverter, steps up in size within its kind and threshold until every pin of its net is under the target,
# or the largest size is reached; its net is then routed again with the ECO's other changes. On that build's
# routed database this took the 29 pins under the limit with 11 inverters one or two sizes up (trial session
# on sign-off's extraction).
# Case analysis holds scan_mode, scan_en and the BIST select constant in every mode, and the timer then reports
# no slew on the nets behind them, where sign-off does. Where a level lists these controls (static_controls), the
# search lifts their case analysis in every mode.
proc lift_static_controls {} {
  if {![info exists ::static_controls]} {
    return
  }
  foreach mode [lsort -unique [concat [list $::mode] $::test_modes]] {
    set_mode $mode
    unset_case_analysis [get_ports [dict get $::static_controls ports]]
    unset_case_analysis [get_pins [dict get $::static_controls pins]]
  }
  set_mode $::mode
}

proc worst_net_slew {driver} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver]] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}

proc size_up_slow_drivers {target} {
  tee -variable text -quiet {report_check_types -max_slew -violators}
  set drivers {}
  set others {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      dict set others $name port
      continue
    }
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      dict set others $name "no driving pin"
      continue
    }
    dict set drivers [get_full_name $driver] $driver
  }
  set resized {}
  dict for {name driver} $drivers {
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if {[[sta::sta_to_db_inst $inst] isDoNotTouch] || \
      ![regexp {^(BUF|INV)x(\w+)_ASAP7_75t_(R|L)$} $master -> kind size vt] || \
      $size ni [dict get $::late_path_sizes $kind]} {
      dict set others $name $master
      continue
    }
    set sizes [dict get $::late_path_sizes $kind]
    set best_master $master
    set best_slew [worst_net_slew $driver]
    foreach larger [lrange $sizes [expr {[lsearch -exact $sizes $size] + 1}] end] {
      if {$best_slew <= $target} {
        break
      }
      set candidate ${kind}x${larger}_ASAP7_75t_$vt
      replace_cell $inst $candidate
      set slew [worst_net_slew $driver]
      if {$slew < $best_slew} {
        set best_slew $slew
        set best_master $candidate
      }
    }
    replace_cell $inst $best_master
    lappend resized [format "%s %s -> %s, worst slew on its net %.1f ps" [get_full_name $inst] $master \
      $best_master $best_slew]
  }
  foreach line $resized {
    puts "resized for slew: $line"
  }
  dict for {name reason} $others {
    puts "over the slew limit, not resized: $name ($reason)"
  }
  return [llength $resized]
}

proc run_session {args} {
  exec env {*}$args [info nameofexecutable] -exit $::eco_script >@ stdout 2>@ stderr
}

proc signoff_parasitics {name} {
  exec env EXTRACT_DEF=$::build_dir/$name.def EXTRACT_SPEF=$::build_dir/$name.spef \
    openroad -no_init -no_splash -exit [file join $::flow_dir extract.tcl] > $::build_dir/extract_$name.log 2>@ stderr
}

# The constraints come after the parasitics, as sign-off reads them, because the port budgets count from the
# registers' mean clock arrival when they are read. Read before them, the ports' reference register moved by
# 12 ps at FF.
proc read_corner_session {checkpoint parasitics} {
  set ::timing_corners [list $::env(ECO_CORNER)]
  load_checkpoint $checkpoint
  read_corner_libraries
  uplevel #0 $parasitics
  set ::clock_tree_built 1
  read_tree_constraints
  set_propagated_clock [all_clocks]
  read_test_constraints $parasitics
  set_repair_cells
}

set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : "main"}]
if {$session eq "main"} {
  file delete $report
  set input 9_route
  foreach corner $eco_passes {
    signoff_parasitics $input
    run_session ECO_SESSION=repair ECO_CORNER=$corner ECO_INPUT=$input
    set input 10_eco_$corner
  }

  # Final database, netlist and parasitics
  load_checkpoint $input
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
  signoff_parasitics 10_eco
  foreach corner $eco_corners {
    run_session ECO_SESSION=report ECO_CORNER=$corner
  }

  # A level may leave markers to the sign-off record (route_marker_limit in its settings).
  set channel [open $build_dir/$input.markers]
  set drc_count [string trim [read $channel]]
  close $channel
  set marker_limit [expr {[info exists route_marker_limit] ? $route_marker_limit : 0}]
  if {$drc_count > $marker_limit} {
    error "$drc_count router DRC markers, more than $marker_limit; see $build_dir/10_eco_drc.rpt"
  }
} elseif {$session eq "report"} {
  read_corner_session 10_eco {read_spef $build_dir/10_eco.spef}
  report_corners $report "After the ECO at $::env(ECO_CORNER), sign-off's extraction"
  if {$::env(ECO_CORNER) eq [lindex $eco_corners end]} {
    tee -file $report -append -quiet {report_design_area}
    report_hold_area $report
  }
} else {
  set corner $::env(ECO_CORNER)
  set input $::env(ECO_INPUT)
  # The router's extraction serves the nets that the repairs change, sign-off's every other.
  read_corner_session $input {
    extract_parasitics -for_timing
    read_spef $build_dir/$input.spef
  }
  report_corners $report "Before the ECO at $corner, sign-off's extraction"

  # Cells and their masters before the repairs
  set block [ord::get_db_block]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # Repairs on the extracted routes
  # Setup is repaired at the slow corner, hold at both, and only the cells that the repairs add or resize may
  # move in legalization. The partition repairs slew and capacitance here too. The top repairs them after
  # placement and after the tree, and here only sizes up the drivers of nets over the slew limit
  # (size_up_slow_drivers): the router's repair rebuffered 2,800 of the top's routed nets for its own edge rate
  # into the partitions, which no limit asks for, and the route then had 3,556 markers (trial layout).
  # Registers keep their size: a resized flop took its clock net's wire with it, and the rerouted leaf
  # broke M1 spacing at the flops' clock pins some 2,700 times.
  set registers [all_registers]
  set_dont_touch $registers
  remove_fillers
  global_route -start_incremental
  if {$corner eq [lindex $eco_corners 0]} {
    if {$design eq "hj_partition"} {
      repair_static_nets
    }
    repair_timing -setup -setup_margin $setup_margin
    size_up_failing_ends 5.0
  }
  unset_dont_use {HB*}
  # The top keeps 5 ps of hold in hand here, against 2 ps before: at 2 ps the hand-off views of route-top-5
  # read its ingress hold at FF 0.7 ps short (u_ingress.row_data), where the ECO read +1.0 ps. A trial at 5 ps
  # ended at +3.3 ps hold at FF with setup unchanged and 0.3% more hold-buffer area.
  set eco_hold_margin [expr {$design eq "hj_engine" ? 5 : $hold_margin}]
  set late_cells {}
  if {$late_path_guard > 0 && $corner ne [lindex $eco_corners 0]} {
    set late_cells [read_late_path_cells $late_cell_file]
    set_dont_touch $late_cells
    puts "cells kept for setup at SS: [llength $late_cells]"
  }
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
  if {[llength $late_cells]} {
    unset_dont_touch $late_cells
  }
  set_dont_use {HB*}
  # Slew last, with the static controls free, since nothing in this session is timed after it
  if {$corner eq [lindex $eco_corners 0]} {
    if {$late_path_guard > 0} {
      write_late_path_cells $late_cell_file $late_path_guard
    }
    lift_static_controls
    size_up_slow_drivers 280.0
  }

  unset_dont_touch $registers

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
  puts "cells added or resized by the ECO at $corner: [llength $changed]"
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
  puts $file "Cells added or resized at $corner: [llength $changed]"
  puts $file "Router DRC markers: $drc_count"
  puts $file "Wiring faults (opens, dead ends, rings): $wiring_faults"
  close $file
  set file [open $build_dir/10_eco_$corner.markers w]
  puts $file $drc_count
  close $file

  save_checkpoint 10_eco_$corner 1
}
