# Cells clear of the rails' V1 cuts, and the router's keep-outs around them

# Flops, latches and a few other cells draw V1 cuts of their own 36 nm from a rail, which their LEF does not show.
# Where such a cut comes within 30 nm, corner to corner, of a cut of the grid's M1 to M2 vias at a strap, the deck
# fails V1.S.3. Each such cell moves to the nearest free sites where none does, in its own row if it can and
# mirrored if need be.
set block [ord::get_db_block]
set cut_file $build_dir/cell_cuts.tcl
exec klayout -zz -r [file join $flow_dir cell_cuts.py] -rd out=$cut_file \
  -rd gds=[join [lmap vt {R L SL} {format %s/gds/asap7sc7p5t_28_%s_220121a.gds $platform_dir $vt}] " "] \
  >@ stdout 2>@ stderr
set file [open $cut_file]
set cell_cuts [read $file]
close $file
set cut_layer [[ord::get_db_tech] findLayer V1]
set rail_cuts {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      set shapes [expr {$via eq "NULL" ? [[$box getTechVia] getBoxes] : [$via getBoxes]}]
      lassign [$box getViaXY] x y
      foreach shape $shapes {
        if {[$shape getTechLayer] eq $cut_layer} {
          dict lappend rail_cuts [expr {$y + ([$shape yMin] + [$shape yMax]) / 2}] [list [expr {$x + [$shape xMin]}] \
            [expr {$y + [$shape yMin]}] [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
        }
      }
    }
  }
}

proc cell_cut_boxes {master orient x y} {
  set width [$master getWidth]
  set height [$master getHeight]
  set boxes {}
  foreach cut [dict get $::cell_cuts [$master getName]] {
    lassign [lmap value $cut {dbu $value}] x1 y1 x2 y2
    if {$orient in {MX R180}} {
      lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
    }
    if {$orient in {MY R180}} {
      lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
    }
    lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
  return $boxes
}

proc touches_rail_cut {master orient x y} {
  set limit [dbu 0.030]
  foreach rail [list $y [expr {$y + [$master getHeight]}]] {
    if {![dict exists $::rail_cuts $rail]} {
      continue
    }
    set near {}
    foreach rail_cut [dict get $::rail_cuts $rail] {
      if {[lindex $rail_cut 2] > $x - $limit && [lindex $rail_cut 0] < $x + [$master getWidth] + $limit} {
        lappend near $rail_cut
      }
    }
    if {$near eq ""} {
      continue
    }
    foreach cut [cell_cut_boxes $master $orient $x $y] {
      lassign $cut x1 y1 x2 y2
      foreach rail_cut $near {
        lassign $rail_cut rx1 ry1 rx2 ry2
        set dx [expr {max(0, $rx1 - $x2, $x1 - $rx2)}]
        set dy [expr {max(0, $ry1 - $y2, $y1 - $ry2)}]
        if {$dx * $dx + $dy * $dy < $limit * $limit} {
          return 1
        }
      }
    }
  }
  return 0
}

# Occupied stretches of each row, and the rows' own extents
set occupied {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set row_spans {}
set row_orients {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
proc is_free {y x1 x2 self} {
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {$x1 >= [lindex $span 0] && $x2 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach stretch [dict get $::occupied $y] {
    lassign $stretch a b
    if {$x1 < $b && $a < $x2 && $stretch ne $self} {
      return 0
    }
  }
  return 1
}

set site [dbu $site_width]
set steps {0}
for {set distance 1} {$distance <= 80} {incr distance} {
  lappend steps $distance -$distance
}
set moved 0
set moved_cells {}
set stuck {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Scan flops are FIRM from the stitch on, and move here as other cells do, by a few sites at most.
  if {![dict exists $cell_cuts [$master getName]] || [$inst getPlacementStatus] in {FIXED COVER LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {![touches_rail_cut $master $orient [$box xMin] [$box yMin]]} {
    continue
  }
  set self [list [$box xMin] [$box xMax]]
  set placed 0
  foreach row_step {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr {[$box yMin] + $row_step * [$master getHeight]}]
    if {![dict exists $row_orients $y]} {
      continue
    }
    set row_orient [dict get $row_orients $y]
    foreach step $steps {
      foreach candidate [list $row_orient [dict get {R0 MY MY R0 MX R180 R180 MX} $row_orient]] {
        set x [expr {[$box xMin] + $step * $site}]
        if {($row_step == 0 && $step == 0 && $candidate eq $orient) \
          || ![is_free $y $x [expr {$x + [$master getWidth]}] [expr {$row_step == 0 ? $self : ""}]] \
          || [touches_rail_cut $master $candidate $x $y]} {
          continue
        }
        set stretches [dict get $occupied [$box yMin]]
        set index [lsearch -exact $stretches $self]
        dict set occupied [$box yMin] [lreplace $stretches $index $index]
        dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setOrient $candidate
        $inst setLocation $x $y
        $inst setPlacementStatus $status
        incr moved
        lappend moved_cells $inst
        set placed 1
        break
      }
      if {$placed} {
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    lappend stuck [$inst getName]
  }
}
puts "cells moved clear of the rails' V1 cuts: $moved"
if {$stuck ne ""} {
  error "[llength $stuck] cells find no free sites clear of the rails' V1 cuts: [lrange $stuck 0 9]"
}

# Keep-outs around the rails' cuts
# The technology LEF lets the router draw a V1 cut 18 nm from another, where the deck wants 30 nm corner to
# corner. While the router runs, each rail cut stands inside a V1 obstruction 12 nm larger on every side, so
# that its pin-access vias keep the deck's distance. The obstructions go again before the database is saved.
proc add_rail_cut_keep_outs {} {
  set block [ord::get_db_block]
  set grow [dbu 0.012]
  set keep_outs {}
  dict for {rail boxes} $::rail_cuts {
    foreach rail_cut $boxes {
      lassign $rail_cut x1 y1 x2 y2
      lappend keep_outs [odb::dbObstruction_create $block $::cut_layer [expr {$x1 - $grow}] [expr {$y1 - $grow}] \
        [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    }
  }
  puts "V1 keep-outs around the rails' cuts: [llength $keep_outs]"
  return $keep_outs
}

proc remove_rail_cut_keep_outs {keep_outs} {
  foreach keep_out $keep_outs {
    odb::dbObstruction_destroy $keep_out
  }
}
