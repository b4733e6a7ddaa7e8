# Holds a placed or routed level to the cell, hold-buffer, utilization and channel targets

set platform_dir $::env(PLATFORM_DIR)
set layout $::env(TARGET_LAYOUT)
set extra_lefs [expr {[info exists ::env(TARGET_LEFS)] ? $::env(TARGET_LEFS) : ""}]

# Targets
set slvt_share_limit 0.25
set hold_area_limit 0.10
set utilization_target 0.53
set utilization_tolerance 0.02
set channel_limit 12.0
set hold_prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# Libraries and the layout; a database carries its own.
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $extra_lefs {
    read_lef $lef
  }
  read_def $layout
}

set block [ord::get_db_block]
set design [$block getName]
set units [$block getDbUnitsPerMicron]
set failed 0
set passed 0

proc area_of {master} {
  global units
  return [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
}

proc report {name ok summary} {
  global failed passed
  if {$ok} {
    incr passed
    puts "PASS $name: $summary"
  } else {
    incr failed
    puts "FAIL $name: $summary"
  }
}

# Cell census: fillers and decaps are left out, taps count only toward utilization
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set slvt_cells 0
set slvt_area 0.0
set hold_cells 0
set hold_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "hj_partition"} {
      lappend partitions $inst
    }
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $area}]
  }
  set plain [string map {\\ ""} [$inst getName]]
  if {[string match HB* $name] || [regexp "^${hold_prefix}\\d+$" $plain]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "%s: %d cells of %.1f um2, %.1f um2 of taps, %.1f um2 of macros and partitions" \
  $design $cells $cell_area $tap_area $macro_area]
if {$cells == 0} {
  report cells 0 "no standard cells in $layout"
}

# SLVT share, by cell count
if {$cells > 0} {
  set share [expr {double($slvt_cells) / $cells}]
  report slvt-share [expr {$share <= $slvt_share_limit}] \
    [format "%d of %d cells (%.1f%%, %.1f%% of cell area), limit %.0f%%" $slvt_cells $cells \
      [expr {100.0 * $share}] [expr {100.0 * $slvt_area / $cell_area}] [expr {100.0 * $slvt_share_limit}]]
}

# Hold buffers: the repair's cells by their name prefix, and delay cells
if {$cells > 0} {
  set share [expr {$hold_area / $cell_area}]
  report hold-buffers [expr {$share < $hold_area_limit}] \
    [format "%d cells named %s* or HB*, %.1f um2 (%.2f%% of cell area), limit under %.0f%%" $hold_cells \
      $hold_prefix $hold_area [expr {100.0 * $share}] [expr {100.0 * $hold_area_limit}]]
}

# Partition utilization: cells, taps and macros over the core
if {$design eq "hj_partition"} {
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  set utilization [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
  report utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% of a %.1f um2 core, target %.0f%% +- %.0f%%" [expr {100.0 * $utilization}] $core_area \
      [expr {100.0 * $utilization_target}] [expr {100.0 * $utilization_tolerance}]]
}

# Channels between partitions: the gap between each pair that face each other with no partition between
if {$design eq "hj_engine"} {
  set names [lsort [lmap inst $partitions {$inst getName}]]
  if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
    report channels 0 "partitions found: $names, expected u_part0 to u_part3"
  } else {
    set channels {}
    set widths {}
    foreach a $partitions {
      foreach b $partitions {
        if {[string compare [$a getName] [$b getName]] >= 0} {
          continue
        }
        set ab [$a getBBox]
        set bb [$b getBBox]
        set overlap_x [expr {min([$ab xMax], [$bb xMax]) - max([$ab xMin], [$bb xMin])}]
        set overlap_y [expr {min([$ab yMax], [$bb yMax]) - max([$ab yMin], [$bb yMin])}]
        if {$overlap_x > 0 && $overlap_y > 0} {
          report channels 0 "[$a getName] overlaps [$b getName]"
          continue
        }
        if {$overlap_y > 0} {
          set gap [expr {max([$ab xMin], [$bb xMin]) - min([$ab xMax], [$bb xMax])}]
          set low [expr {min([$ab xMax], [$bb xMax])}]
          set high [expr {max([$ab xMin], [$bb xMin])}]
          set axis x
        } elseif {$overlap_x > 0} {
          set gap [expr {max([$ab yMin], [$bb yMin]) - min([$ab yMax], [$bb yMax])}]
          set low [expr {min([$ab yMax], [$bb yMax])}]
          set high [expr {max([$ab yMin], [$bb yMin])}]
          set axis y
        } else {
          continue
        }

        # A third partition standing in the gap makes two channels, not this one.
        set between 0
        foreach c $partitions {
          if {$c eq $a || $c eq $b} {
            continue
          }
          set cb [$c getBBox]
          if {$axis eq "x" && [$cb xMin] >= $low && [$cb xMax] <= $high
              && [$cb yMin] < min([$ab yMax], [$bb yMax]) && [$cb yMax] > max([$ab yMin], [$bb yMin])} {
            set between 1
          }
          if {$axis eq "y" && [$cb yMin] >= $low && [$cb yMax] <= $high
              && [$cb xMin] < min([$ab xMax], [$bb xMax]) && [$cb xMax] > max([$ab xMin], [$bb xMin])} {
            set between 1
          }
        }
        if {!$between} {
          lappend channels [list [$a getName] [$b getName] [expr {double($gap) / $units}]]
        }
      }
    }

    # The channels must join all four partitions, or one stands apart.
    set joined [dict create u_part0 u_part0 u_part1 u_part1 u_part2 u_part2 u_part3 u_part3]
    set ok 1
    foreach channel $channels {
      lassign $channel a b width
      lappend widths [format "%s-%s %.2f" $a $b $width]
      if {$width > $channel_limit} {
        set ok 0
      }
      set from [dict get $joined $b]
      set to [dict get $joined $a]
      dict for {name group} $joined {
        if {$group eq $from} {
          dict set joined $name $to
        }
      }
    }
    set groups [llength [lsort -unique [dict values $joined]]]
    if {$groups > 1} {
      set ok 0
      lappend widths "partitions in $groups groups with no channel between them"
    }
    report channels $ok "[join $widths {, }] um, limit $channel_limit um"
  }
}

puts "target checks of $design: $passed passed, $failed failed"
if {$failed} {
  exit 1
}
