source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_timing_libraries SS
read_verilog $build_dir/synth.v
link_design $design

# Memories go exactly where the plan puts them, on steps that keep their pins on the tracks. A partition is
# left to the placer's snapping, which moves a mirrored copy by a fraction of a track so that its pins land on
# the tracks: placed exactly, 918 pins of the mirrored copies lay off the M5 tracks (route-global-top-1).
proc place_block {inst x y} {
  set exact [expr {[[$inst getMaster] getName] eq "hj_partition" ? {} : {-exact}}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [planned_orientation [$inst getName]] \
    {*}$exact
}

proc snap_up {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Outline from the utilization target
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  # Plain flops are counted at the size of the scan flop that replaces them.
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

set tap [[ord::get_db] findMaster $tap_master]
set tap_area [expr {[microns [$tap getWidth]] * [microns [$tap getHeight]]}]

if {$design eq "hj_partition"} {
  set key_master [[ord::get_db] findMaster fakeram_256x128]
  set payload_master [[ord::get_db] findMaster fakeram_256x64]
  set macro_width [microns [$key_master getWidth]]
  set stack_height [expr {[microns [$key_master getHeight]] + [microns [$payload_master getHeight]] + 2 * $macro_step_y}]
  set slots [llength [get_cells -filter "ref_name == fakeram_256x128" *]]
  if {$slots == 0 || $slots % 2} {
    error "$slots key macros: the slot columns stand in pairs"
  }
  set pairs [expr {$slots / 2}]
  # Backs of neighbouring pairs stand at most two halos apart, so that no sliver of a row is left between them.
  set pair_gap [expr {2 * $macro_halo}]

  # The macro columns and the request strip above them set the least height.
  set core_height [expr {sqrt(($cell_area + $macro_area) / $utilization_target * $aspect_ratio)}]
  set core_height [expr {max($core_height, $stack_height + $north_strip_min + $macro_halo)}]
  set core_height [expr {ceil($core_height / $macro_step_y) * $macro_step_y}]

  # Taps: an end cap at each end of a row piece and a tap every 2 x tap_distance. The macro band has one piece
  # a channel, the strip above it one a row. The estimate is checked once the taps stand.
  set rows [expr {floor($core_height / $row_height)}]
  set band_rows [expr {ceil($stack_height / $row_height)}]
  set core_width [expr {($cell_area + $macro_area) / $utilization_target / $core_height}]
  for {set i 0} {$i < 3} {incr i} {
    set channel_width [expr {($core_width - $slots * $macro_width - ($pairs - 1) * $pair_gap) / $pairs}]
    set taps [expr {$band_rows * $pairs * (2 + floor($channel_width / (2.0 * $tap_distance))) \
      + ($rows - $band_rows) * (2 + floor($core_width / (2.0 * $tap_distance)))}]
    set core_width [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization_target / $core_height}]
  }

  set die_width [expr {ceil(($core_width + 2 * $core_margin) / $macro_step_x) * $macro_step_x}]
  set die_height [expr {$core_height + 2 * $core_margin}]
  set die_area [list 0 0 $die_width $die_height]
  set core_box [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
  initialize_floorplan -die_area $die_area -core_area $core_box -site $site
} else {
  # L-shaped outline: the neighbour owns the north-east quarter of the bounding rectangle.
  set partition_master [[ord::get_db] findMaster hj_partition]
  set partition_width [microns [$partition_master getWidth]]
  set partition_height [microns [$partition_master getHeight]]
  set die_width [snap_up [expr {2 * $partition_edge + 3 * $partition_width + 2 * $partition_channel}] 0 $step_x]
  set notch_y [snap_up [expr {$partition_edge + $partition_height + $corridor}] 0 $step_y]
  set die_height [expr {2 * $notch_y}]
  set notch_x [snap_down [expr {$die_width / 2}] 0 $step_x]
  set m $core_margin
  set die_area [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
  set core_box [list $m $m [expr {$die_width - $m}] $m [expr {$die_width - $m}] [expr {$notch_y - $m}] \
    [expr {$notch_x - $m}] [expr {$notch_y - $m}] [expr {$notch_x - $m}] [expr {$die_height - $m}] $m [expr {$die_height - $m}]]
  initialize_floorplan -die_area $die_area -core_area $core_box -site $site
}
puts [format "outline %.3f x %.3f um, std cells %.1f um2 (scan flops counted), macros %.1f um2" \
  $die_width $die_height $cell_area $macro_area]

source $platform_dir/openRoad/make_tracks.tcl

set tech [ord::get_db_tech]
regexp {(M\d+)-(M\d+)} $signal_layers -> min_layer max_layer
$block setMinRoutingLayer [[$tech findLayer $min_layer] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $max_layer] getRoutingLevel]
set_routing_layers -signal $signal_layers -clock $clock_layers

set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]

if {$design eq "hj_partition"} {
  # Macros by slot
  proc slot_of {inst} {
    if {![regexp {g_slot\\?\[(\d+)\\?\]} [$inst getName] -> slot]} {
      error "macro [$inst getName] names no slot"
    }
    return $slot
  }

  set keys {}
  set payloads {}
  foreach inst [block_macros] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { lappend keys [list [slot_of $inst] $inst] }
      fakeram_256x64 { lappend payloads [list [slot_of $inst] $inst] }
      default { error "unexpected macro [$inst getName]" }
    }
  }
  set keys [lsort -integer -index 0 $keys]
  set payloads [lsort -integer -index 0 $payloads]
  set slots [llength $keys]
  if {$slots == 0 || [llength $payloads] != $slots} {
    error "found $slots key and [llength $payloads] payload macros"
  }

  # Slot columns in pairs, key store at the bottom and payload store above it. The even slot of a pair is
  # mirrored (MY), so that both columns turn their pin edge to the channel between them, where their compare,
  # payload and BIST check logic stands. Their backs face the next pair across two halos. With all columns
  # turned one way, half the logic went over a macro to reach its neighbour's channel.
  set channel_width [snap_down [expr {($core_urx - $core_llx - $slots * $macro_width - ($pairs - 1) * $pair_gap) / $pairs}] 0 $macro_step_x]
  set x $core_llx
  foreach key $keys payload $payloads {
    lassign $key slot key_inst
    set payload_inst [lindex $payload 1]
    set key_y [snap_up $core_lly 0 $macro_step_y]
    set key_top [expr {$key_y + [microns [[$key_inst getMaster] getHeight]]}]
    set payload_y [snap_up $key_top 0 $macro_step_y]
    place_block $key_inst $x $key_y
    place_block $payload_inst $x $payload_y
    if {$slot % 2} {
      set x [snap_down [expr {$x + $macro_width + $pair_gap}] $core_llx $macro_step_x]
    } else {
      set x [snap_up [expr {$x + $macro_width + $channel_width}] $core_llx $macro_step_x]
    }
  }
} else {
  # Partitions: P0 above P1 at the west, P2 and P3 mirrored (MY, FN in DEF) to the east along the south
  # edge, so that every pin group faces the hub or the corridor.
  set partitions {}
  set staging {}
  set queue {}
  foreach inst [block_macros] {
    set name [string map {\\ ""} [$inst getName]]
    switch -glob [[$inst getMaster] getName] {
      hj_partition {
        regexp {u_part(\d)$} $name -> index
        dict set partitions $index $inst
      }
      fakeregfile_128x64 {
        regexp {g_lane\[(\d+)\]} $name -> lane
        lappend staging [list $lane $inst]
      }
      fakeregfile_64x64 {
        regexp {g_lane\[(\d+)\]} $name -> lane
        lappend queue [list $lane $inst]
      }
      default { error "unexpected macro $name" }
    }
  }
  if {[dict size $partitions] != 4 || [llength $staging] != 4 || [llength $queue] != 4} {
    error "found [dict size $partitions] partitions, [llength $staging] staging and [llength $queue] queue register files"
  }
  set x0 [expr {$core_llx + $partition_edge - $core_margin}]
  set y0 [expr {$core_lly + $partition_edge - $core_margin}]
  set pitch_x [expr {$partition_width + $partition_channel}]
  set p0_y [expr {$y0 + $partition_height + $partition_channel}]
  place_block [dict get $partitions 1] $x0 $y0
  place_block [dict get $partitions 0] $x0 $p0_y
  place_block [dict get $partitions 2] [expr {$x0 + $pitch_x}] $y0
  place_block [dict get $partitions 3] [expr {$x0 + 2 * $pitch_x}] $y0

  # Staging at the top of the hub column, near the ingress, in one row with its pins facing west across gaps
  # as wide as the hub allows. Stacked in two columns of two, every lane's pins had more nets than tracks and
  # the router left some 1,500 markers there (trial layout). Register files start on the M5 straps' pitch,
  # because the straps' via stacks down to the rails wall in M4 beside them: 0.34 um from them, the pins of
  # lanes 2 and 3 took 700 router markers, and those 0.77 um away none (trial layouts).
  set hub_x [expr {$x0 + $partition_width}]
  set hub_width [expr {[lindex [notch_corner] 0] - $core_margin - $hub_x}]
  set staging_master [[lindex $staging 0 1] getMaster]
  set staging_width [microns [$staging_master getWidth]]
  set staging_height [microns [$staging_master getHeight]]
  set lanes [llength $staging]
  set staging_gap [snap_down [expr {($hub_width - $lanes * $staging_width) / $lanes}] 0 $step_x]
  set staging_y [snap_down [expr {$core_ury - $macro_halo - $staging_height}] 0 $step_y]
  foreach entry [lsort -integer -index 0 $staging] {
    lassign $entry lane inst
    set x [snap_up [expr {$hub_x + $staging_gap + $lane * ($staging_width + $staging_gap)}] 0 $register_file_step_x]
    if {$x + $staging_width > $hub_x + $hub_width} {
      set x [snap_down [expr {$hub_x + $hub_width - $staging_width}] 0 $register_file_step_x]
    }
    place_block $inst $x $staging_y
  }

  # The result queue stands in the hub column a little above the notch, clear of the junction where the
  # buses of u_part1, u_part2 and u_part3 turn north. At the junction it left the M1 to M4 tracks between its
  # lanes for those buses, and the router's markers gathered there and at the notch corner (route-top-1).
  set queue_y [snap_up [expr {[lindex [notch_corner] 1] + $queue_clearance}] 0 $step_y]
  foreach entry [lsort -integer -index 0 $queue] {
    lassign $entry lane inst
    set width [microns [[$inst getMaster] getWidth]]
    set x [snap_up [expr {$hub_x + $register_file_gap + $lane * ($width + $register_file_gap)}] 0 \
      $register_file_step_x]
    place_block $inst $x $queue_y
  }
}

foreach inst [block_macros] {
  $inst setPlacementStatus FIRM
}

check_macros

# Taps, with rows cut back around the macros
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Utilization as sign-off counts it: cells, taps and macros over the core
if {[info exists utilization_target]} {
  set tap_count [llength [get_cells -filter "ref_name == $tap_master" *]]
  set core_area [core_area]
  set utilization [expr {($cell_area + $tap_count * $tap_area + $macro_area) / $core_area}]
  puts [format "utilization %.3f with %d taps, target %.2f" $utilization $tap_count $utilization_target]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    error [format "utilization misses the target by more than %.2f" $utilization_tolerance]
  }
}

# Pins by interface
set regions [pin_regions]
dict for {group ports} [pin_group_ports] {
  lassign [dict get $regions $group] edge start end
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.3f-%.3f" $edge $start $end]
  set_io_pin_constraint -pin_names $ports -group -order
}
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

report_design_area
save_checkpoint 1_floorplan 1
