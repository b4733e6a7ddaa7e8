# Bump array of the top: sites and rails, shared by the drop analysis at the design point and the feed
# points for sign-off

# Bumps of one net, {x y} in database units, whose pads lie wholly inside the outline. The array is
# bump_pitch square from bump_origin (the centre of one bump, in um), and the rails alternate as on a
# checkerboard, VDD on the squares whose column and row add up to bump_vdd_parity modulo 2.
proc bump_sites {net_name} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set half [dbu [expr {$::bump_size / 2}]]
  lassign $::bump_origin origin_x origin_y
  set first_column [expr {int(floor(([microns [$die xMin]] - $origin_x) / $::bump_pitch))}]
  set last_column [expr {int(ceil(([microns [$die xMax]] - $origin_x) / $::bump_pitch))}]
  set first_row [expr {int(floor(([microns [$die yMin]] - $origin_y) / $::bump_pitch))}]
  set last_row [expr {int(ceil(([microns [$die yMax]] - $origin_y) / $::bump_pitch))}]
  set parity [expr {$net_name eq "VDD" ? $::bump_vdd_parity : 1 - $::bump_vdd_parity}]
  set sites {}
  for {set i $first_column} {$i <= $last_column} {incr i} {
    for {set j $first_row} {$j <= $last_row} {incr j} {
      if {(($i + $j) % 2 + 2) % 2 != $parity} {
        continue
      }
      set x [dbu [expr {$origin_x + $i * $::bump_pitch}]]
      set y [dbu [expr {$origin_y + $j * $::bump_pitch}]]
      set corners_inside 1
      foreach {dx dy} [list -$half -$half -$half $half $half -$half $half $half] {
        if {![inside_outline [expr {$x + $dx}] [expr {$y + $dy}]]} {
          set corners_inside 0
        }
      }
      if {$corners_inside} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}
