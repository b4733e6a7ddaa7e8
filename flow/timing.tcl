# Timing at both corners, in the functional and test modes, for the stages from the clock tree on

set timing_corners {SS FF}
# The partition keeps 6 ps of hold in hand, which timing across both levels takes back.
set hold_margin [expr {$design eq "hj_partition" ? 6 : 2}]

proc corner_libraries {corner} {
  return [concat [timing_library_files $corner] [dict get $::block_libs $corner]]
}

# The constraints of SIGNOFF_MODE go to a mode of that name, so that shift can stand beside it.
proc read_corner_libraries {} {
  define_corners {*}$::timing_corners
  foreach corner $::timing_corners {
    foreach lib [corner_libraries $corner] {
      read_liberty -corner $corner $lib
    }
  }
  set_mode $::mode
}

# The test modes at both corners, beside the functional one, once the tree stands
# Outside shift the scan inputs are held at 0, so their paths into the chains are timed, and repaired, in
# shift alone. The BIST muxes are held in func, so the BIST registers' paths into the macros are timed in
# capture and bist alone: a trial build that repaired func and shift only missed them by 191 ps at SS.
set test_modes {shift capture bist}

# Every test mode gets its scenes before its constraints, and the parasitics (a command, run once the scenes
# stand) before them too, so that each mode's port budgets count from the mean arrival of the registers that
# the mode clocks, as sign-off times it.
proc read_test_constraints {{parasitics {}}} {
  set scenes [lmap scene [get_scenes] {get_name $scene}]
  foreach mode $::test_modes {
    if {$mode eq $::mode} {
      continue
    }
    set_mode $mode
    foreach corner $::timing_corners {
      if {"${mode}_$corner" ni $scenes} {
        define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
      }
    }
  }
  uplevel #0 $parasitics
  foreach mode $::test_modes {
    if {$mode eq $::mode} {
      continue
    }
    set_mode $mode
    set ::SIGNOFF_MODE $mode
    foreach file [sdc_files] {
      read_sdc $file
    }
    unset ::SIGNOFF_MODE
    set_propagated_clock [all_clocks]
  }
  set_mode $::mode
}

# The platform prices clock wires at 51 ohm/um; the tree runs on M5, which has 19.
proc read_tree_constraints {} {
  read_constraints
  set_wire_rc -clock -layer M5
}

# Worst slack and total negative slack of one side in one scene
proc corner_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 1e9 -sort_by_slack]
  if {$paths eq ""} {
    return {- 0.0 0}
  }
  set worst [get_property [lindex $paths 0] slack]
  set total 0.0
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack >= 0} {
      break
    }
    set total [expr {$total + $slack}]
    incr failing
  }
  return [list $worst $total $failing]
}

# Slack in every scene, clock latency and skew, appended to a stage's report and printed
proc report_corners {report title} {
  set lines [list "" $title [format "%-8s %-6s %10s %12s %8s" scene check "WNS (ps)" "TNS (ps)" failing]]
  foreach corner [lmap scene [get_scenes] {get_name $scene}] {
    foreach {side check} {max setup min hold} {
      lassign [corner_slack $side $corner] worst total failing
      if {$worst eq "-"} {
        lappend lines [format "%-8s %-6s %10s %12s %8d" $corner $check - 0.0 0]
      } else {
        lappend lines [format "%-8s %-6s %10.1f %12.1f %8d" $corner $check $worst $total $failing]
      }
    }
  }
  lappend lines [format "%-8s %-6s %22s" scene clock "mean latency (ps)"]
  foreach corner $::timing_corners {
    foreach clock [all_clocks] {
      lappend lines [format "%-8s %-6s %22.1f" $corner [get_name $clock] [mean_clock_arrival [get_name $clock] $corner]]
    }
  }
  set file [open $report a]
  puts $file [join $lines "\n"]
  close $file
  puts [join $lines "\n"]
  foreach corner $::timing_corners {
    tee -file $report -append [list report_clock_latency -scenes $corner -digits 1]
    tee -file $report -append [list report_clock_skew -scenes $corner -digits 1]
  }
}

# Hold buffers (delay cells and the repair's hold cells) against the area of the standard cells
proc report_hold_area {report} {
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]] || [string match HB* [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set summary [format "hold buffers %.1f um2 of %.1f um2 cell area (%.2f%%)" $hold_area $cell_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  set file [open $report a]
  puts $file $summary
  close $file
  puts $summary
}
