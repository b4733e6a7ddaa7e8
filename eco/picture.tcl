# Pictures of ECO 1's new cells: the whole top, and the region of the counter and the read
source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] \
    [microns [$box yMax]]]
}

# Cells by kind: new, released, macro
set new_pattern {^(eco1_|u_regs\.misses_count|u_return\.evt_miss)}
set region_pattern {^(eco1_misses|eco1_read|u_regs\.misses_count)}
set channel [open $::env(PICTURE_BOXES) w]
set region {}
set count 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp $new_pattern $name]} {
    set kind new
    incr count
  } elseif {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  } else {
    set kind cell
  }
  puts $channel "$kind [box_microns [$inst getBBox]]"
  if {[regexp $region_pattern $name]} {
    set box [$inst getBBox]
    if {$region eq ""} {
      set region [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $region x0 y0 x1 y1
      set region [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
close $channel
if {!$count} {
  error "no ECO cell in $::env(PICTURE_DEF)"
}
set margin [dbu 8]
lassign $region x0 y0 x1 y1
set window [format "%.3f %.3f %.3f %.3f" [microns [expr {$x0 - $margin}]] [microns [expr {$y0 - $margin}]] \
  [microns [expr {$x1 + $margin}]] [microns [expr {$y1 + $margin}]]]
set die [box_microns [$block getDieArea]]
foreach {suffix frame} [list die $die region $window] {
  exec klayout -zz -r [file join [file dirname [info script]] cell_map.py] -rd boxes=$::env(PICTURE_BOXES) \
    -rd window=$frame -rd out=[file rootname $::env(PICTURE_PNG)]_$suffix.png >@ stdout 2>@ stderr
}
puts "ECO cells: $count; region of the counter and the read: $window um"
