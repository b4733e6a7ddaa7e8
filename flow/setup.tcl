# Settings and procedures shared by every layout stage

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
set design $::env(DESIGN)
set build_dir [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(PLATFORM_DIR)
set lib_dir $::env(LIB_DIR)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $mode
file mkdir $build_dir

set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set_thread_count $threads

source [file join $flow_dir $design.vars]
# Trial runs can override settings from a file of their own.
if {[info exists ::env(FLOW_VARS)] && $::env(FLOW_VARS) ne ""} {
  source $::env(FLOW_VARS)
}

# Libraries
proc read_physical_libraries {} {
  global platform_dir block_lefs
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $platform_dir/lef/$macro.lef
  }
  foreach lef $block_lefs {
    read_lef $lef
  }
}

proc timing_library_files {corner} {
  global lib_dir platform_dir
  set files {}
  foreach vt {LVT RVT SLVT} {
    set found [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib]]
    if {$found eq ""} {
      error "no $vt $corner Liberty in $lib_dir"
    }
    lappend files {*}$found
  }
  foreach macro $::macro_masters {
    lappend files $platform_dir/lib/NLDM/$macro.lib
  }
  return $files
}

proc read_timing_libraries {corner} {
  foreach lib [timing_library_files $corner] {
    read_liberty $lib
  }
  foreach lib [dict get $::block_libs $corner] {
    read_liberty $lib
  }
}

# Repairs stay in LVT and RVT and add no scan flops, clock gates or latches. Hold buffers are barred too:
# the placer's repairs strung them on long top-level nets at over 300 ps a stage.
proc set_repair_cells {} {
  set_dont_use {*_ASAP7_75t_SL *x1p*_ASAP7* HB* SDF* ICG* DFFHQx4* DLL* TAPCELL*}
}

proc sdc_files {} {
  global repo_dir design
  if {[info exists ::env(SDC_FILES)] && $::env(SDC_FILES) ne ""} {
    set files $::env(SDC_FILES)
  } else {
    set files [list $repo_dir/constraints/$design.sdc]
  }
  foreach file $files {
    if {![file exists $file]} {
      error "constraints $file not found"
    }
  }
  return $files
}

# An SDC line that matches nothing is a fault in the constraints, so stop on it.
proc read_constraints {} {
  set unmatched {}
  foreach file [sdc_files] {
    tee -variable messages -quiet [list read_sdc $file]
    foreach line [split $messages "\n"] {
      if {[regexp {not found|does nothing|matches nothing|no .* matched} $line]} {
        lappend unmatched "$file: $line"
      }
    }
  }
  if {$unmatched ne ""} {
    puts [join $unmatched "\n"]
    error "[llength $unmatched] constraint lines match nothing"
  }
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
}

# Slew, capacitance and fanout, with the nets of ports under case analysis (scan_mode, scan_en, bist_mode and
# the resets) buffered for their sinks too. The router's hooks (LAYOUT_HOOKS) may give it a better way.
proc repair_static_nets {} {
  repair_design
}
# The same on global routes, holding to the limits alone; the hooks may leave out repairs that no limit asks for.
proc repair_static_nets_on_routes {} {
  repair_static_nets
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}

# Checkpoints
proc load_checkpoint {name} {
  read_db $::build_dir/$name.odb
}

proc save_checkpoint {name {with_def 0}} {
  write_db $::build_dir/$name.odb
  if {$with_def} {
    write_def $::build_dir/$name.def
  }
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc block_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Planned macro orientation
proc planned_orientation {name} {
  set name [string map {\\ ""} $name]
  if {[regexp {g_slot\[(\d+)\]} $name -> slot]} {
    return [lindex $::macro_orientation [expr {$slot % 2}]]
  }
  if {[regexp {^u_part(\d+)$} $name -> index]} {
    return [lindex $::partition_orientation $index]
  }
  if {[info exists ::register_file_orientation]} {
    return $::register_file_orientation
  }
  error "no planned orientation for $name"
}

# Corners of the outline as {x y} in database units; some builds give a list, others a vector object.
proc outline_points {} {
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  if {[catch {$points size} size]} {
    return $points
  }
  set corners {}
  for {set i 0} {$i < $size} {incr i} {
    set point [$points get $i]
    lappend corners [list [$point getX] [$point getY]]
  }
  return $corners
}

# Core area in um2. The core keeps one margin inside the outline, which is a rectilinear polygon: its area
# shrinks by the perimeter times the margin, and its turns add back four squares of the margin.
proc core_area {} {
  set block [ord::get_db_block]
  set points [outline_points]
  lappend points [lindex $points 0]
  set area 0.0
  set perimeter 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    set area [expr {$area + ([microns $x1] * [microns $y2] - [microns $x2] * [microns $y1]) / 2.0}]
    set perimeter [expr {$perimeter + [microns [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]}]
  }
  set margin [microns [expr {[[$block getCoreArea] xMin] - [[$block getDieArea] xMin]}]]
  return [expr {abs($area) - $perimeter * $margin + 4 * $margin * $margin}]
}

# Point in the outline or on its edge, in database units
proc inside_outline {x y} {
  set points [outline_points]
  lappend points [lindex $points 0]
  set crossings 0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x1 y1
    lassign [lindex $points $i] x2 y2
    if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)} {
      return 1
    }
    if {$x1 == $x2 && $x1 > $x && $y >= min($y1, $y2) && $y < max($y1, $y2)} {
      incr crossings
    }
  }
  return [expr {$crossings % 2}]
}

# Macros fixed inside the core, on the site and row grid, apart and as planned
# Signal pins of an instance whose centre lies off its layer's preferred tracks
proc off_track_pins {inst} {
  set block [ord::get_db_block]
  set transform [odb::dbTransform]
  $transform setOrient [$inst getOrient]
  $transform setOffset [$inst getOrigin]
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} {
          continue
        }
        set box [odb::Rect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        $transform apply $box
        if {[$layer getDirection] eq "VERTICAL"} {
          lassign [$grid getGridPatternX 0] origin count step
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
          lassign [$grid getGridPatternY 0] origin count step
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {($centre - $origin) % $step != 0} {
          incr off
        }
      }
    }
  }
  return $off
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set faults {}
  set macros [block_macros]
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    # The core keeps the margin inside the outline, which is an L at the top. An L holds a rectangle whose
    # corners it holds.
    set margin [expr {[$core xMin] - [$die xMin]}]
    set inside 1
    foreach x [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}]] {
      foreach y [list [expr {[$box yMin] - $margin}] [expr {[$box yMax] + $margin}]] {
        set inside [expr {$inside && [inside_outline $x $y]}]
      }
    }
    if {!$inside} {
      lappend faults "$name reaches out of the outline"
    }
    set x [expr {[microns [$box xMin]] - [microns [$core xMin]]}]
    set y [expr {[microns [$box yMin]] - [microns [$core yMin]]}]
    if {[[$inst getMaster] getName] eq "hj_partition"} {
      # A partition stands on the row grid, with each signal pin on a track of its layer.
      set off_track [off_track_pins $inst]
      if {abs($y / $::row_height - round($y / $::row_height)) > 1e-6 || $off_track > 0} {
        lappend faults "$name is off the row grid or has $off_track pins off their tracks"
      }
    } elseif {abs($x / $::site_width - round($x / $::site_width)) > 1e-6 || abs($y / $::row_height - round($y / $::row_height)) > 1e-6} {
      lappend faults "$name is off the site and row grid"
    }
    if {[$inst getOrient] ne [planned_orientation $name]} {
      lappend faults "$name is [$inst getOrient], not [planned_orientation $name]"
    }
  }
  for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
      set b [[lindex $macros $j] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
      }
    }
  }
  if {$faults ne ""} {
    puts [join $faults "\n"]
    error "[llength $faults] macro placement faults"
  }
  puts "macros: [llength $macros] fixed inside the core, on the grid, apart and as planned"
}

# Supply pins of every instance on VDD and VSS
proc check_supplies {} {
  set unconnected {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$unconnected ne ""} {
    puts [join [lrange $unconnected 0 20] "\n"]
    error "[llength $unconnected] supply pins are not connected"
  }
  puts "supply pins: all connected"
}

# The notch corner, {x y} in um: the outline's one point inside its bounding box
proc notch_corner {} {
  set die [[ord::get_db_block] getDieArea]
  foreach point [outline_points] {
    lassign $point x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      return [list [microns $x] [microns $y]]
    }
  }
  error "the outline has no notch"
}

# Box of the result stage in um, {x1 y1 x2 y2}: the corridor between u_part2 and the notch, straight above the
# result pins
proc result_stage_box {} {
  set block [ord::get_db_block]
  set p2 [[$block findInst u_part2] getBBox]
  set core [$block getCoreArea]
  set x1 [expr {[microns [$p2 xMin]] + $::result_pin_offset}]
  set y1 [expr {[microns [$p2 yMax]] + $::macro_halo}]
  set y2 [expr {[lindex [notch_corner] 1] - $::core_margin}]
  return [list $x1 $y1 [expr {$x1 + $::result_pin_span}] $y2]
}

# Pin regions by interface, {edge start end} in um along the edge, from the outline and the placed macros
proc pin_regions {} {
  global design pin_groups core_margin macro_halo
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set regions {}
  if {$design eq "hj_partition"} {
    set width [microns [$die dx]]
    foreach {group patterns} $pin_groups {
      dict set regions $group [list top [expr {$::pin_region_start * $width}] [expr {$width - $core_margin}]]
    }
    return $regions
  }

  # The notch corner is the outline's one point inside its bounding box.
  set notch_x [lindex [notch_corner] 0]
  set p0 [[$block findInst u_part0] getBBox]
  set p2 [[$block findInst u_part2] getBBox]
  set north [list top [microns [$core xMin]] [expr {$notch_x - $core_margin}]]
  foreach {group patterns} $pin_groups {
    switch $group {
      ingress { dict set regions $group [list left [expr {[microns [$p0 yMax]] + $macro_halo}] [microns [$core yMax]]] }
      result {
        set start [expr {[microns [$p2 xMin]] + $::result_pin_offset}]
        dict set regions $group [list bottom $start [expr {$start + $::result_pin_span}]]
      }
      default { dict set regions $group $north }
    }
  }
  return $regions
}

# Ports by pin group, each in the first group that names it
proc pin_group_ports {} {
  set grouped {}
  set groups {}
  foreach {group patterns} $::pin_groups {
    set ports {}
    foreach pattern $patterns {
      foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {![dict exists $grouped $name]} {
          dict set grouped $name $group
          lappend ports $port
        }
      }
    }
    if {$ports eq ""} {
      error "pin group $group matches no port"
    }
    dict set groups $group $ports
  }
  return $groups
}
