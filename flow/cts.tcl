source [file join [file dirname [info script]] setup.tcl]
source [file join $flow_dir timing.tcl]

load_checkpoint 6_place_detail
read_corner_libraries
read_tree_constraints
set_repair_cells

set report $build_dir/7_cts.rpt
file delete $report
set block [ord::get_db_block]

proc is_buffer {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

proc signal_mterm {master direction} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} {
      return $mterm
    }
  }
  error "[$master getName] has no $direction pin"
}

# Memory clock pins off the tree
# Memory clock pins are taken off before the tree and hung on the register tree after it, so that each
# memory is clocked with the flops around it rather than on a branch of its own. Hardened partitions stay
# on: their views give the insertion delay that the tree balances against.
set memory_clock_pins {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pin [get_pins -quiet "[string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin is_clock]} {
      lappend memory_clock_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
puts "memory clock pins taken off the tree: [llength $memory_clock_pins]"

# Tree
# The core clock may skew 100 ps across both levels: each tree gets a bound well inside it, routing's share
# included. Sign-off allows 60 ps of clock slew at the typical corner, and the tree aims at 50 at SS. At the
# top, 25 ps in place of 40 cost 40 ps of setup after the tree and doubled the hold buffers (trial layout), and
# the bound does not reach the registers behind clock gates, whose spread sets the skew.
set max_skew [expr {$design eq "hj_partition" ? 30 : 40}]
clock_tree_synthesis -max_skew $max_skew -max_slew 50
tee -file $report -append {report_cts}

# Clocks with only a few registers can be left without a tree. Each gets one buffer at its port.
foreach clock [all_clocks] {
  set port [lindex [get_property $clock sources] 0]
  set net [$block findNet [get_full_name $port]]
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [[$iterm getInst] getMaster]]} {
      set buffered 1
    }
  }
  if {!$buffered} {
    puts "[get_name $clock] has no tree: one buffer at its port"
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name [get_name $clock]_root \
      -net_name [get_name $clock]_root
  }
}

# Leaf buffers of the tree: buffers that drive register clock pins (CLK in this library). A memory is hung
# below the net it was taken off, which is the clock's own net or a clock gate's output.
proc source_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getMaster]]} {
      return $net
    }
    set net [[$driver findITerm [[signal_mterm [$driver getMaster] INPUT] getName]] getNet]
  }
  return $net
}

set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![is_buffer [$inst getMaster]]} {
    continue
  }
  set net [[$inst findITerm [[signal_mterm [$inst getMaster] OUTPUT] getName]] getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && ![is_buffer [[$iterm getInst] getMaster]]} {
      dict set leaf_buffers [$inst getName] $inst
      break
    }
  }
}
set leaves_of {}
dict for {name inst} $leaf_buffers {
  set input [$inst findITerm [[signal_mterm [$inst getMaster] INPUT] getName]]
  dict lappend leaves_of [[source_net [$input getNet]] getName] $inst
}
puts "leaf buffers: [dict size $leaf_buffers], under [dict size $leaves_of] source nets"

# Memory clock pins on the register tree
# Each pin gets a copy of the nearest leaf buffer below its own net, fed from that buffer's input, so that the
# memory is clocked at the flops' latency.
set index 0
foreach entry $memory_clock_pins {
  lassign $entry iterm root_net
  lassign [$iterm getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  if {![dict exists $leaves_of [$root_net getName]]} {
    error "no leaf buffer of the tree below [$root_net getName] for [[$iterm getInst] getName]"
  }
  foreach leaf [dict get $leaves_of [$root_net getName]] {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  set master [$nearest getMaster]
  set parent [[$nearest findITerm [[signal_mterm $master INPUT] getName]] getNet]
  set name memory_clock_$index
  set buffer [odb::dbInst_create $block $master ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm [[signal_mterm $master INPUT] getName]] connect $parent
  [$buffer findITerm [[signal_mterm $master OUTPUT] getName]] connect $net
  $iterm connect $net
  set macro_box [[$iterm getInst] getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - [$master getWidth]}]
  } else {
    set x [$macro_box xMax]
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
check_placement

# Constraints again, now with the tree's latencies
# The parasitics come first, because the port budgets count from the registers' mean clock arrival when the
# constraints are read. Read before them, the ports' reference register was 90 ps early at SS, and the
# repairs put 2,500 delay cells on the ingress ports (trial layout).
set ::clock_tree_built 1
estimate_parasitics -placement
read_tree_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Memory clock buffers sized to the flops' latency
# Each buffer takes the size whose arrival at the memory, midway between early and late at SS, comes
# nearest the flops' mean.
proc rise_arrival {pin corner} {
  tee -variable text -quiet [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising arrival of clk at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

set target [mean_clock_arrival clk SS]
set sizes {BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
set file [open $report a]
puts $file "\nMemory clock pins against the flops' mean arrival at SS ([format %.1f $target] ps)"
foreach entry $memory_clock_pins {
  set iterm [lindex $entry 0]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  set pin [get_pins "[string map {\\ ""} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"]
  set best ""
  set best_gap 1e9
  foreach size $sizes {
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_R]
    estimate_parasitics -placement
    set gap [expr {abs([rise_arrival $pin SS] - $target)}]
    if {$gap < $best_gap} {
      set best $size
      set best_gap $gap
    }
  }
  $buffer swapMaster [[ord::get_db] findMaster ${best}_ASAP7_75t_R]
  puts $file [format "  %-40s %-8s %6.1f ps off" [get_full_name $pin] $best $best_gap]
}
close $file

# Nets of the tree above a net, nearest first
proc tree_ancestors {net} {
  set ancestors {}
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [[$driver getInst] getMaster]]} {
      break
    }
    set inst [$driver getInst]
    set net [[$inst findITerm [[signal_mterm [$inst getMaster] INPUT] getName]] getNet]
    lappend ancestors $net
  }
  return $ancestors
}

# Partition clock pins against the flops' mean
# A partition's flops are clocked at its pin's arrival plus the insertion delay of its view, which the tree
# builder balances only roughly, and the skew across both levels was 96 ps (flat timing on signoff-top-1). A
# pin gets delay buffers in front of it while that sum lies more than half a buffer's delay (15 ps) ahead of
# the flops' mean at SS, with the insertion delay taken midway between the view's minimum and maximum clock
# tree paths at the pin's slew. Each partition's figure goes to the report.
proc view_insertion_delay {lib_file pin_name slew} {
  set channel [open $lib_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set pin_line [lsearch -regexp $lines "^\\s*pin\\(\"?$pin_name\"?\\)"]
  if {$pin_line < 0} {
    error "$lib_file has no pin $pin_name"
  }
  set sum 0.0
  foreach role {min_clock_tree_path max_clock_tree_path} {
    set role_line [lsearch -start $pin_line -regexp $lines "timing_type : $role;"]
    if {$role_line < 0} {
      error "$lib_file gives no $role at pin $pin_name"
    }
    regexp {cell_rise\((\w+)\)} [lindex $lines [expr {$role_line + 1}]] -> template
    regexp {values\("([^"]+)"\)} [lindex $lines [expr {$role_line + 2}]] -> values
    set template_line [lsearch -regexp $lines "lu_table_template\\($template\\)"]
    set index_line [lsearch -start $template_line -regexp $lines {index_1\(}]
    regexp {index_1\("([^"]+)"\)} [lindex $lines $index_line] -> index
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 1} {$i < [llength $index]} {incr i} {
      if {$slew <= [lindex $index $i]} {
        set x0 [lindex $index [expr {$i - 1}]]
        set x1 [lindex $index $i]
        set y0 [lindex $values [expr {$i - 1}]]
        set y1 [lindex $values $i]
        set value [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
        break
      }
    }
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / 2}]
}

estimate_parasitics -placement
set partition_lib [lindex [dict get $block_libs SS] 0]
set file [open $report a]
puts $file "\nPartition clock pins against the flops' mean arrival at SS"
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] in $macro_masters} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set location [list [microns $x] [expr {[microns $y] + 1.0}]]
  set target [mean_clock_arrival clk SS]
  # A partition clocked late is fed from the net of the tree above its own whose arrival brings it nearest
  # the mean: u_part0's flops came 34 ps after it (route-top-2) and set the skew across both levels.
  set iterm [$inst findITerm clk]
  set arrival [expr {[rise_arrival $pin SS] + [view_insertion_delay $partition_lib clk [get_property $pin slew_max]]}]
  if {$arrival > $target + 15} {
    set best [$iterm getNet]
    set best_gap [expr {$arrival - $target}]
    foreach candidate [tree_ancestors $best] {
      $iterm disconnect
      $iterm connect $candidate
      estimate_parasitics -placement
      set arrival [expr {[rise_arrival $pin SS] + [view_insertion_delay $partition_lib clk [get_property $pin slew_max]]}]
      if {abs($arrival - $target) < $best_gap} {
        set best $candidate
        set best_gap [expr {abs($arrival - $target)}]
      }
      if {$arrival < $target} {
        break
      }
    }
    $iterm disconnect
    $iterm connect $best
    estimate_parasitics -placement
  }
  set added 0
  while 1 {
    set slew [get_property $pin slew_max]
    set arrival [expr {[rise_arrival $pin SS] + [view_insertion_delay $partition_lib clk $slew]}]
    if {$arrival >= $target - 15 || $added == 12} {
      break
    }
    set buffer ${name}_clock_delay_$added
    insert_buffer -load_pins [list $pin] -buffer_cell BUFx4_ASAP7_75t_R -buffer_name $buffer -net_name $buffer \
      -location $location
    estimate_parasitics -placement
    incr added
  }
  puts $file [format "  %-10s %2d buffers, flops at %6.1f ps against %6.1f ps" $name $added $arrival $target]
  if {$arrival < $target - 15} {
    close $file
    error "$name stays [format %.1f [expr {$target - $arrival}]] ps ahead of the flops' mean after $added buffers"
  }
}
close $file

# Boundary registers near the mean
# The registers on the ports' and the partitions' paths time against the flops' mean: the ports' budgets count
# from it, and the partitions' flops are brought to it. The ingress registers, at the far end of the tree,
# took their clock 80 ps after the mean at SS in one trial layout, and their hold from the ports took two
# delay cells each. Each leaf buffer that drives such registers is fed from the net of the tree above it
# whose arrival brings them nearest the mean.

if {[info exists boundary_register_cells]} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk SS]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach {pattern offset} $boundary_register_cells {
      if {![regexp $pattern $name]} {
        continue
      }
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      if {$driver ne "NULL" && [is_buffer [[$driver getInst] getMaster]]} {
        dict set leaves [[$driver getInst] getName] [list [$driver getInst] [$inst findITerm CLK] $offset]
      }
      break
    }
  }
  set file [open $report a]
  puts $file "\nLeaf buffers of the boundary registers against the flops' mean arrival at SS ([format %.1f $mean] ps)"
  dict for {name entry} $leaves {
    lassign $entry leaf sink_iterm offset
    set target [expr {$mean - $offset}]
    set sink [get_pins [string map {\\ ""} "[[$sink_iterm getInst] getName]/CLK"]]
    set input [$leaf findITerm [[signal_mterm [$leaf getMaster] INPUT] getName]]
    set original [$input getNet]
    set before [rise_arrival $sink SS]
    set best $original
    set best_gap [expr {abs($before - $target)}]
    # Each net further up comes earlier, so the search stops once the registers come before their target.
    if {$before > $target + 10} {
      foreach candidate [tree_ancestors $original] {
        $input disconnect
        $input connect $candidate
        estimate_parasitics -placement
        set arrival [rise_arrival $sink SS]
        if {abs($arrival - $target) < $best_gap} {
          set best $candidate
          set best_gap [expr {abs($arrival - $target)}]
        }
        if {$arrival < $target} {
          break
        }
      }
      $input disconnect
      $input connect $best
      estimate_parasitics -placement
    }
    puts $file [format "  %-24s target %6.1f ps, %6.1f ps before, %6.1f ps after, fed from %s" $name $target $before \
      [rise_arrival $sink SS] [$best getName]]
  }
  close $file
}

# Scan clocks in phase
# In shift the tester drives every scan clock in phase with clk, and the functional paths between them are
# timed for hold. Each other scan clock gets buffers at its port until its mean latency at SS comes within
# 25 ps of clk's: pclk's tree ended 400 ps before clk's, and the APB paths into clk missed hold by 196 ps in
# shift.
set core [$block getCoreArea]
foreach clock [lrange $scan_clocks 1 end] {
  set bterm [$block findBTerm $clock]
  lassign [$bterm getFirstPinLocation] found x y
  set location [list [microns [expr {min(max($x, [$core xMin]), [$core xMax])}]] \
    [microns [expr {min(max($y, [$core yMin]), [$core yMax])}]]]
  set target [expr {[mean_clock_arrival clk SS] - 25}]
  set added 0
  while {[mean_clock_arrival $clock SS] < $target} {
    if {$added == 60} {
      error "$clock stays [format %.1f [expr {$target + 25 - [mean_clock_arrival $clock SS]}]] ps ahead of clk after $added buffers"
    }
    set name ${clock}_delay_$added
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name \
      -net_name $name -location $location
    estimate_parasitics -placement
    incr added
  }
  puts [format "%s: %d buffers at its port, mean latency %.1f ps against clk's %.1f ps at SS" $clock $added \
    [mean_clock_arrival $clock SS] [mean_clock_arrival clk SS]]
}

detailed_placement
read_test_constraints {estimate_parasitics -placement}
estimate_parasitics -placement
report_corners $report "After the tree"

# Repairs at both corners, in every mode
repair_static_nets
repair_timing -setup
# Delay cells serve hold repair alone: as buffers on late paths they are slow.
unset_dont_use {HB*}
repair_timing -hold -hold_margin $hold_margin
set_dont_use {HB*}
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_corners $report "After repair"
tee -file $report -append -quiet {report_design_area}

report_hold_area $report

save_checkpoint 7_cts 1
