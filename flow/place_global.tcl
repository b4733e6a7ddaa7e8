source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 3_scan_swap
read_timing_libraries SS
read_constraints
set_repair_cells

check_macros

# Constraint coverage
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}
puts $setup_report
if {[regexp -nocase {unconstrained|unclocked|no clock|loop} $setup_report]} {
  error "check_setup found unconstrained or unclocked logic"
}

# Result stage
# The result stream's output and skid registers go in a region of the corridor straight above the result
# pins (result_stage_box), which other cells may share. As an exclusive fence it pushed the registers' input
# muxes out beyond its end, and the nets between them overflowed the corridor.
if {[info exists result_stage_cells]} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block result_stage]
  $region setRegionType INCLUSIVE
  lassign [lmap value [result_stage_box] {dbu $value}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set members 0
  foreach inst [$block getInsts] {
    if {[regexp $result_stage_cells [$inst getName]]} {
      $region addInst $inst
      incr members
    }
  }
  # The cells that drive the result pins join them, sized to drive the pin's wire over u_part2 alone, and
  # the repairs leave them and their nets alone. Buffers that the repairs put on those wires had no rows
  # over the partition and went to the channels beside it, and the nets then ran along the south edge.
  foreach port [get_ports -quiet $result_ports] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[$driver getRegion] eq "NULL"} {
        $region addInst $driver
        incr members
      }
      if {[regexp {^(INV|BUF)x[0-9p]+(_ASAP7_75t_.*)$} [[$driver getMaster] getName] -> kind flavor]} {
        $driver swapMaster [[ord::get_db] findMaster ${kind}x4${flavor}]
        $driver setDoNotTouch 1
        $net setDoNotTouch 1
      }
    }
  }
  puts "result stage: $members cells fenced in [result_stage_box]"
  if {$members == 0} {
    error "result_stage_cells matches no cell"
  }
}

# Channel stages north of a block
# Each listed stage goes in a region of the strip north of a block, which other cells may share, so that its
# nets cross the block on the layer above it.
if {[info exists north_stage_regions]} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach {name pattern box} $north_stage_regions {
    lassign $box anchor x1 x2
    set anchor_box [[$block findInst $anchor] getBBox]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {[$anchor_box xMin] + [dbu $x1]}] [expr {[$anchor_box yMax] + [dbu $macro_halo]}] \
      [expr {[$anchor_box xMin] + [dbu $x2]}] [$core yMax]
    set members 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
        $region addInst $inst
        incr members
      }
    }
    puts "$name: $members cells north of $anchor"
    if {$members == 0} {
      error "$name matches no cell"
    }
  }
}

# Channel blockages
if {[info exists channel_blockages]} {
  set block [ord::get_db_block]
  foreach entry $channel_blockages {
    lassign $entry lower upper x1
    set lower_box [[$block findInst $lower] getBBox]
    set upper_box [[$block findInst $upper] getBBox]
    set blockage [odb::dbBlockage_create $block [expr {[$lower_box xMin] + [dbu $x1]}] [$lower_box yMax] \
      [$lower_box xMax] [$upper_box yMin]]
    # Soft, because the rows' tap cells stand there
    $blockage setSoft
  }
}

global_placement -timing_driven -density $place_density

# Cells left over a block
# Global placement leaves some hundred cells over the partitions, and legalization then takes each to the
# nearest rows, often on the side away from its nets: at the top, u_part0's response registers went to the
# channel under it, whose tracks u_part1's buses need. Each such cell moves first to just outside the block's
# edge that faces the centre of the pins on its nets.
proc net_centre {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set block [ord::get_db_block]
set blocks {}
foreach inst [block_macros] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    lappend blocks [$inst getBBox]
  }
}
set lifted 0
set outside [dbu [expr {$macro_halo + 0.5}]]
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  foreach box $blocks {
    if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
      continue
    }
    set centre [net_centre $inst]
    if {$centre eq ""} {
      set centre [list $x $y]
    }
    lassign $centre cx cy
    # Distance from the centre to each edge, the edge the centre lies beyond counting as nearest
    set sides [list \
      west [expr {$cx - [$box xMin]}] east [expr {[$box xMax] - $cx}] \
      south [expr {$cy - [$box yMin]}] north [expr {[$box yMax] - $cy}]]
    set side ""
    set nearest 1e30
    foreach {name distance} $sides {
      if {$distance < $nearest} {
        set side $name
        set nearest $distance
      }
    }
    set new_x [expr {min(max($cx, [$box xMin]), [$box xMax])}]
    set new_y [expr {min(max($cy, [$box yMin]), [$box yMax])}]
    switch $side {
      west { set new_x [expr {[$box xMin] - $outside - [[$inst getMaster] getWidth]}] }
      east { set new_x [expr {[$box xMax] + $outside}] }
      south { set new_y [expr {[$box yMin] - $outside - [[$inst getMaster] getHeight]}] }
      north { set new_y [expr {[$box yMax] + $outside}] }
    }
    $inst setLocation [expr {round($new_x)}] [expr {round($new_y)}]
    incr lifted
    break
  }
}
puts "cells moved off the blocks: $lifted"

global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_checkpoint 4_place_global 1
