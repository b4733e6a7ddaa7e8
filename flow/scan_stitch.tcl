source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 4_place_global
read_timing_libraries SS
read_constraints

# Chains are ordered from legal places: global placement leaves some cells over the partitions at the top.
detailed_placement

set block [ord::get_db_block]
set db [ord::get_db]
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# Scan flops with their clock and place
set domain_of {}
foreach clock $scan_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [get_full_name $cell] $clock
  }
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  # The database escapes brackets in names and the timer does not.
  set name [string map {\\ ""} [$inst getName]]
  if {![dict exists $domain_of $name]} {
    error "scan flop $name is clocked by none of $scan_clocks"
  }
  set box [$inst getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend flops [list $inst $x $y [dict get $domain_of $name]]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}

# Nearest-neighbour tour over a grid of buckets, so that each step looks only at the flops around it
set bucket_size 10.0
proc bucket_of {x y} {
  return [list [expr {int(floor($x / $::bucket_size))}] [expr {int(floor($y / $::bucket_size))}]]
}

proc ring_cells {bx by ring} {
  if {$ring == 0} {
    return [list [list $bx $by]]
  }
  set cells {}
  for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
    lappend cells [list $i [expr {$by - $ring}]] [list $i [expr {$by + $ring}]]
  }
  for {set j [expr {$by - $ring + 1}]} {$j < $by + $ring} {incr j} {
    lappend cells [list [expr {$bx - $ring}] $j] [list [expr {$bx + $ring}] $j]
  }
  return $cells
}

proc nearest_neighbour_tour {members start_x start_y} {
  set buckets {}
  foreach flop $members {
    dict lappend buckets [bucket_of [lindex $flop 1] [lindex $flop 2]] $flop
  }
  set here [list {} $start_x $start_y]
  set left [llength $members]
  set order {}
  while {$left > 0} {
    lassign [bucket_of [lindex $here 1] [lindex $here 2]] bx by
    set best {}
    set best_distance 1e30
    # Rings go on until no flop in the next one can be nearer than the best so far.
    for {set ring 0} {$best eq "" || ($ring - 1) * $::bucket_size < $best_distance} {incr ring} {
      foreach cell [ring_cells $bx $by $ring] {
        if {![dict exists $buckets $cell]} {
          continue
        }
        foreach flop [dict get $buckets $cell] {
          set d [distance $here $flop]
          if {$d < $best_distance} {
            set best $flop
            set best_distance $d
          }
        }
      }
    }
    set key [bucket_of [lindex $best 1] [lindex $best 2]]
    set members_left [dict get $buckets $key]
    set index [lsearch -exact $members_left $best]
    dict set buckets $key [lreplace $members_left $index $index]
    lappend order $best
    set here $best
    incr left -1
  }
  return $order
}

# Tour over a depth-first tree of square tiles, a quarter of the reach wide, so that flops in touching tiles
# lie within reach of each other. Each tile hands out its flops in the gaps between the visits of its
# subtrees: some on the way down, some between children and the rest on the way back, so that a dead end of
# the die (a channel, the corridor's far end) is walked out and back instead of being left for a long hop at
# the end, as the nearest-neighbour tours did at the top.
proc take_nearest {flops count} {
  set taken {}
  for {set n 0} {$n < $count && [llength $flops]} {incr n} {
    set best 0
    set best_distance 1e30
    for {set i 0} {$i < [llength $flops]} {incr i} {
      set d [distance $::tile_here [lindex $flops $i]]
      if {$d < $best_distance} {
        set best $i
        set best_distance $d
      }
    }
    set ::tile_here [lindex $flops $best]
    lappend taken $::tile_here
    set flops [lreplace $flops $best $best]
  }
  return [list $taken $flops]
}

proc tile_tour {members start_x start_y tile} {
  set tiles {}
  foreach flop $members {
    dict lappend tiles [list [expr {int(floor([lindex $flop 1] / $tile))}] [expr {int(floor([lindex $flop 2] / $tile))}]] $flop
  }
  # Depth-first trees, the first from the tile nearest the start and one for each part not yet reached
  set children {}
  set visited {}
  set roots {}
  set ::tile_here [list {} $start_x $start_y]
  while {[dict size $visited] < [dict size $tiles]} {
    set root ""
    set root_distance 1e30
    dict for {key flops} $tiles {
      if {[dict exists $visited $key]} {
        continue
      }
      foreach flop $flops {
        set d [distance $::tile_here $flop]
        if {$d < $root_distance} {
          set root $key
          set root_distance $d
        }
      }
    }
    lappend roots $root
    dict set visited $root 1
    set stack [list $root]
    while {[llength $stack]} {
      lassign [lindex $stack end] i j
      set next ""
      foreach {di dj} {1 0 0 1 -1 0 0 -1 1 1 -1 1 -1 -1 1 -1} {
        set key [list [expr {$i + $di}] [expr {$j + $dj}]]
        if {[dict exists $tiles $key] && ![dict exists $visited $key]} {
          set next $key
          break
        }
      }
      if {$next eq ""} {
        set stack [lrange $stack 0 end-1]
        continue
      }
      dict set visited $next 1
      dict set children [lindex $stack end] [concat [expr {[dict exists $children [lindex $stack end]] ? [dict get $children [lindex $stack end]] : {}}] [list $next]]
      lappend stack $next
    }
  }
  # Walk: each frame holds a tile, its children left and its flops left.
  set order {}
  foreach root $roots {
    set frames [list [list $root [expr {[dict exists $children $root] ? [dict get $children $root] : {}}] [dict get $tiles $root] 0]]
    while {[llength $frames]} {
      lassign [lindex $frames end] key kids flops gap
      set gaps [expr {[llength $kids] + 1}]
      # Share of this tile's flops for this gap, out of those left for the gaps left
      set share [expr {int(ceil(double([llength $flops]) / $gaps))}]
      lassign [take_nearest $flops $share] taken flops
      lappend order {*}$taken
      if {[llength $kids] == 0} {
        set frames [lrange $frames 0 end-1]
        continue
      }
      set child [lindex $kids 0]
      lset frames end [list $key [lrange $kids 1 end] $flops [expr {$gap + 1}]]
      lappend frames [list $child [expr {[dict exists $children $child] ? [dict get $children $child] : {}}] \
        [dict get $tiles $child] 0]
    }
  }
  return $order
}

# 2-opt on the hops over the limit: each such hop is tried against the nearest flops of its two ends, and the
# move that lowers the cost most is made. A hop costs its length, and each micron over the limit a hundred
# more, so that a long hop may also give way to a shorter long one on the way.
proc hop_cost {a b limit} {
  set d [expr {abs($::tour_x($a) - $::tour_x($b)) + abs($::tour_y($a) - $::tour_y($b))}]
  return [expr {$d + 100.0 * max(0.0, $d - $limit)}]
}

proc neighbour_lists {count size} {
  set buckets {}
  for {set id 0} {$id < $count} {incr id} {
    dict lappend buckets [bucket_of $::tour_x($id) $::tour_y($id)] $id
  }
  for {set id 0} {$id < $count} {incr id} {
    lassign [bucket_of $::tour_x($id) $::tour_y($id)] bx by
    set found {}
    for {set ring 0} {[llength $found] < $size || ($ring - 1) * $::bucket_size < [lindex $found end 0]} {incr ring} {
      foreach cell [ring_cells $bx $by $ring] {
        if {[dict exists $buckets $cell]} {
          foreach other [dict get $buckets $cell] {
            if {$other != $id} {
              lappend found [list [expr {abs($::tour_x($id) - $::tour_x($other)) + abs($::tour_y($id) - $::tour_y($other))}] $other]
            }
          }
        }
      }
      set found [lrange [lsort -real -index 0 $found] 0 [expr {$size - 1}]]
      if {[llength $found] == $count - 1} {
        break
      }
    }
    set ::tour_neighbours($id) [lmap entry $found {lindex $entry 1}]
  }
}

proc shorten_long_hops {order limit} {
  set n [llength $order]
  if {$n < 4} {
    return $order
  }
  array unset ::tour_x
  array unset ::tour_y
  for {set id 0} {$id < $n} {incr id} {
    set ::tour_x($id) [lindex $order $id 1]
    set ::tour_y($id) [lindex $order $id 2]
  }
  neighbour_lists $n 12
  set tour {}
  for {set id 0} {$id < $n} {incr id} {
    lappend tour $id
    set position($id) $id
  }

  for {set pass 0} {$pass < 200} {incr pass} {
    set improved 0
    for {set i 0} {$i < $n - 1} {incr i} {
      set a [lindex $tour $i]
      set b [lindex $tour [expr {$i + 1}]]
      set ab [hop_cost $a $b $limit]
      if {$ab <= $limit} {
        continue
      }
      # Each candidate: gain, and the stretch of positions to reverse
      set best_gain 1e-6
      set best {}
      foreach c $::tour_neighbours($a) {
        set j $position($c)
        if {$j > $i + 1} {
          set gain [expr {$ab - [hop_cost $a $c $limit]}]
          if {$j < $n - 1} {
            set d [lindex $tour [expr {$j + 1}]]
            set gain [expr {$gain + [hop_cost $c $d $limit] - [hop_cost $b $d $limit]}]
          }
          set stretch [list [expr {$i + 1}] $j]
        } elseif {$j < $i} {
          set e [lindex $tour [expr {$j + 1}]]
          set gain [expr {$ab + [hop_cost $c $e $limit] - [hop_cost $c $a $limit] - [hop_cost $e $b $limit]}]
          set stretch [list [expr {$j + 1}] $i]
        } else {
          continue
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best $stretch
        }
      }
      foreach c $::tour_neighbours($b) {
        set j $position($c)
        if {$j < $i} {
          set gain [expr {$ab - [hop_cost $c $b $limit]}]
          if {$j > 0} {
            set p [lindex $tour [expr {$j - 1}]]
            set gain [expr {$gain + [hop_cost $p $c $limit] - [hop_cost $p $a $limit]}]
          }
          set stretch [list $j $i]
        } elseif {$j > $i + 1} {
          set q [lindex $tour [expr {$j - 1}]]
          set gain [expr {$ab + [hop_cost $q $c $limit] - [hop_cost $a $q $limit] - [hop_cost $b $c $limit]}]
          set stretch [list [expr {$i + 1}] [expr {$j - 1}]]
        } else {
          continue
        }
        if {$gain > $best_gain} {
          set best_gain $gain
          set best $stretch
        }
      }
      if {$best eq ""} {
        continue
      }
      lassign $best first last
      set tour [lreplace $tour $first $last {*}[lreverse [lrange $tour $first $last]]]
      for {set k $first} {$k <= $last} {incr k} {
        set position([lindex $tour $k]) $k
      }
      set improved 1
    }
    if {!$improved} {
      break
    }
  }
  return [lmap id $tour {lindex $order $id}]
}

# A hop over the limit that 2-opt leaves is most often a stretch that the tour left behind and came back
# to. The stretch from that hop to the next one (or to the end) is cut out and put back, either way round,
# where it adds the fewest long hops and then the least length: between two flops, or at either end of the
# tour after the nearer part of the rest is turned round so that its new end lies next to the stretch.
proc is_long {a b limit} {
  if {$a eq "" || $b eq ""} {
    return 0
  }
  return [expr {[distance $a $b] > $limit}]
}

proc hop_length {a b} {
  if {$a eq "" || $b eq ""} {
    return 0.0
  }
  return [distance $a $b]
}

proc move_stretches {order limit} {
  for {set round 0} {$round < 100} {incr round} {
    set hops [long_hops $order $limit]
    if {$hops eq ""} {
      break
    }
    set moved 0
    foreach i $hops {
      set next [lsearch -integer -sorted -bisect $hops $i]
      set j [expr {$next + 1 < [llength $hops] ? [lindex $hops [expr {$next + 1}]] - 1 : [llength $order] - 1}]
      set stretch [lrange $order $i $j]
      set rest [concat [lrange $order 0 [expr {$i - 1}]] [lrange $order [expr {$j + 1}] end]]
      set a [lindex $order [expr {$i - 1}]]
      set c [lindex $order [expr {$j + 1}]]
      # Long hops and length that the cut removes and adds
      set base_long [expr {[is_long $a [lindex $stretch 0] $limit] + [is_long [lindex $stretch end] $c $limit] - [is_long $a $c $limit]}]
      set base_length [expr {[hop_length $a [lindex $stretch 0]] + [hop_length [lindex $stretch end] $c] - [hop_length $a $c]}]
      set head [lindex $rest 0]
      set tail [lindex $rest end]
      set best {}
      set best_gain {0 0.0}
      foreach piece [list $stretch [lreverse $stretch]] {
        set first [lindex $piece 0]
        set last [lindex $piece end]
        for {set k -1} {$k < [llength $rest]} {incr k} {
          set p [expr {$k >= 0 ? [lindex $rest $k] : ""}]
          set q [lindex $rest [expr {$k + 1}]]
          set pq_long [is_long $p $q $limit]
          set pq_length [hop_length $p $q]
          set candidates [list \
            insert [expr {$base_long + $pq_long - [is_long $p $first $limit] - [is_long $last $q $limit]}] \
              [expr {$base_length + $pq_length - [hop_length $p $first] - [hop_length $last $q]}]]
          if {$p ne "" && $q ne ""} {
            lappend candidates \
              tail [expr {$base_long + $pq_long - [is_long $p $tail $limit] - [is_long $q $first $limit]}] \
                [expr {$base_length + $pq_length - [hop_length $p $tail] - [hop_length $q $first]}] \
              head [expr {$base_long + $pq_long - [is_long $last $p $limit] - [is_long $head $q $limit]}] \
                [expr {$base_length + $pq_length - [hop_length $last $p] - [hop_length $head $q]}]
          }
          foreach {kind long_gain length_gain} $candidates {
            if {$long_gain > [lindex $best_gain 0] || ($long_gain == [lindex $best_gain 0] && $long_gain > 0 && $length_gain > [lindex $best_gain 1])} {
              set best [list $kind $k $piece]
              set best_gain [list $long_gain $length_gain]
            }
          }
        }
      }
      if {$best ne ""} {
        lassign $best kind k piece
        set before [lrange $rest 0 $k]
        set after [lrange $rest [expr {$k + 1}] end]
        switch $kind {
          insert { set order [concat $before $piece $after] }
          tail { set order [concat $before [lreverse $after] $piece] }
          head { set order [concat $piece [lreverse $before] $after] }
        }
        set moved 1
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  return $order
}

# A long hop that the stretch moves leave often ends on a single flop that the tour passed by. Each end of
# such a hop is tried out of its place and back in between the two flops where it adds the least length
# with no hop over the limit, if that lowers the long hops.
proc relocate_singles {order limit} {
  for {set round 0} {$round < 50} {incr round} {
    set hops [long_hops $order $limit]
    if {$hops eq ""} {
      break
    }
    set moved 0
    foreach i $hops {
      foreach p [list [expr {$i - 1}] $i] {
        set c [lindex $order $p]
        set prev [expr {$p > 0 ? [lindex $order [expr {$p - 1}]] : ""}]
        set next [lindex $order [expr {$p + 1}]]
        if {[is_long $prev $c $limit] + [is_long $c $next $limit] - [is_long $prev $next $limit] <= 0} {
          continue
        }
        set rest [lreplace $order $p $p]
        set best ""
        set best_length 1e30
        for {set k -1} {$k < [llength $rest]} {incr k} {
          set a [expr {$k >= 0 ? [lindex $rest $k] : ""}]
          set b [lindex $rest [expr {$k + 1}]]
          if {[is_long $a $c $limit] || [is_long $c $b $limit]} {
            continue
          }
          set added [expr {[hop_length $a $c] + [hop_length $c $b] - [hop_length $a $b]}]
          if {$added < $best_length} {
            set best $k
            set best_length $added
          }
        }
        if {$best ne ""} {
          set order [linsert $rest [expr {$best + 1}] $c]
          set moved 1
          break
        }
      }
      if {$moved} {
        break
      }
    }
    if {!$moved} {
      break
    }
  }
  return $order
}

proc total_length {order} {
  set total 0.0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set total [expr {$total + [distance [lindex $order [expr {$i - 1}]] [lindex $order $i]]}]
  }
  return $total
}

proc long_hops {order limit} {
  set hops {}
  for {set i 1} {$i < [llength $order]} {incr i} {
    set a [lindex $order [expr {$i - 1}]]
    set b [lindex $order $i]
    if {[lindex $a 3] eq [lindex $b 3] && [distance $a $b] > $limit} {
      lappend hops $i
    }
  }
  return $hops
}

# A flop with fewer than two flops of its clock within the tours' reach can only end a chain, so it moves next
# to its nearest one, and legalization follows. The core reset's synchronizer was left so at the top, by the
# staging memories, and no tour passed it (its hops were 49 and 245 um).
proc flops_within {members flop reach} {
  set buckets $::reach_buckets
  lassign [bucket_of [lindex $flop 1] [lindex $flop 2]] bx by
  set found {}
  for {set ring 0} {($ring - 1) * $::bucket_size <= $reach} {incr ring} {
    foreach cell [ring_cells $bx $by $ring] {
      if {![dict exists $buckets $cell]} {
        continue
      }
      foreach other [dict get $buckets $cell] {
        if {[lindex $other 0] ne [lindex $flop 0] && [lindex $other 3] eq [lindex $flop 3]} {
          set d [distance $flop $other]
          if {$d <= $reach} {
            lappend found [list $d $other]
          }
        }
      }
    }
  }
  return [lsort -real -index 0 $found]
}

set reach [expr {$scan_hop_limit - $scan_hop_margin}]
set reach_buckets {}
foreach flop $flops {
  dict lappend reach_buckets [bucket_of [lindex $flop 1] [lindex $flop 2]] $flop
}
set pendants 0
foreach flop $flops {
  if {[llength [flops_within $flops $flop $reach]] >= 2} {
    continue
  }
  set near [flops_within $flops $flop [expr {4 * $scan_hop_limit}]]
  if {$near eq ""} {
    error "scan flop [[lindex $flop 0] getName] has no flop of its clock within [expr {4 * $scan_hop_limit}] um"
  }
  set target [lindex $near 0 1 0]
  lassign [$target getLocation] x y
  [lindex $flop 0] setLocation $x $y
  puts [format "scan flop %s moved %.1f um to %s" [[lindex $flop 0] getName] [lindex $near 0 0] [$target getName]]
  incr pendants
}
if {$pendants > 0} {
  detailed_placement
  set flops [lmap flop $flops {
    set box [[lindex $flop 0] getBBox]
    lreplace $flop 1 2 [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  }]
}

# Of the tours from several starts (the extremes of the domain and the point given) the one with the fewest
# long hops wins, and among those the shortest. Detailed placement still moves the flops after the stitch, so
# the tours aim at the limit less a margin.
proc extreme_flops {members} {
  set extremes {}
  foreach {ax ay} {-1 -1 1 -1 -1 1 1 1 0 -1 0 1 -1 0 1 0} {
    set best {}
    set best_value -1e30
    foreach flop $members {
      set value [expr {$ax * [lindex $flop 1] + $ay * [lindex $flop 2]}]
      if {$value > $best_value} {
        set best $flop
        set best_value $value
      }
    }
    lappend extremes [lrange $best 1 2]
  }
  return $extremes
}

proc best_tour_within {members start limit margin} {
  set best {}
  set best_key {}
  set points [linsert [extreme_flops $members] 0 $start]
  set candidates {}
  foreach point $points {
    lappend candidates [list $point nearest]
  }
  foreach point $points {
    lappend candidates [list $point tiles]
  }
  foreach candidate $candidates {
    lassign $candidate point kind
    if {$kind eq "nearest"} {
      set order [nearest_neighbour_tour $members {*}$point]
    } else {
      set order [tile_tour $members {*}$point [expr {($limit - $margin) / 4.0}]]
    }
    set order [move_stretches [shorten_long_hops $order [expr {$limit - $margin}]] [expr {$limit - $margin}]]
    set order [relocate_singles $order [expr {$limit - $margin}]]
    set key [list [llength [long_hops $order $limit]] [llength [long_hops $order [expr {$limit - $margin}]]] [total_length $order]]
    puts [format "$kind tour of %d flops from (%.1f, %.1f): %d hops over %.1f um, %d over %.1f um, %.0f um" \
      [llength $members] {*}$point [lindex $key 0] $limit [lindex $key 1] [expr {$limit - $margin}] [lindex $key 2]]
    if {$best_key eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])
        || ([lrange $key 0 1] eq [lrange $best_key 0 1] && [lindex $key 2] < [lindex $best_key 2])} {
      set best $order
      set best_key $key
    }
  }
  return $best
}

# Where the tours within the margin leave long hops, the margin shrinks: two groups of flops at the top stood
# 36 um apart at their nearest.
proc best_tour {members start limit margin} {
  foreach reduced [list $margin [expr {$margin / 2.0}] 1.0] {
    set order [best_tour_within $members $start $limit $reduced]
    if {[llength [long_hops $order $limit]] == 0} {
      break
    }
  }
  return $order
}

# One tour a clock domain, the smaller domains first, so that the chains change clock as seldom as they can.
# The first tour may start near the scan inputs, and each later one near the end of the one before. The tour
# is then cut into equal pieces, one a chain.
set members_of {}
foreach flop $flops {
  dict lappend members_of [lindex $flop 3] $flop
}
set domains {}
dict for {domain members} $members_of {
  lappend domains [list $domain [llength $members]]
}
set domains [lsort -integer -index 1 $domains]

set start_x 0.0
set start_y 0.0
set ports 0
foreach bterm [$block getBTerms] {
  if {[string match {scan_in*} [$bterm getName]]} {
    set box [$bterm getBBox]
    set start_x [expr {$start_x + [microns [$box xMin]]}]
    set start_y [expr {$start_y + [microns [$box yMin]]}]
    incr ports
  }
}
set start [list [expr {$start_x / $ports}] [expr {$start_y / $ports}]]

set tour {}
foreach domain $domains {
  set order [best_tour [dict get $members_of [lindex $domain 0]] $start $scan_hop_limit $scan_hop_margin]
  lappend tour {*}$order
  set start [lrange [lindex $order end] 1 2]
}

# Where the flops fall apart into groups that no hop within the limit joins, the tour keeps its long hops
# between them, and the chains are cut there: each stretch between long hops gets a whole number of chains,
# every chain within 5% of the mean length.
proc chain_counts {lengths chains mean} {
  if {[llength $lengths] == 1} {
    set length [lindex $lengths 0]
    if {$chains >= 1 && $length >= 0.95 * $mean * $chains && $length <= 1.05 * $mean * $chains} {
      return [list $chains]
    }
    return ""
  }
  set length [lindex $lengths 0]
  for {set count 1} {$count < $chains} {incr count} {
    if {$length < 0.95 * $mean * $count || $length > 1.05 * $mean * $count} {
      continue
    }
    set rest [chain_counts [lrange $lengths 1 end] [expr {$chains - $count}] $mean]
    if {$rest ne ""} {
      return [concat $count $rest]
    }
  }
  return ""
}

set cuts [concat 0 [long_hops $tour $scan_hop_limit] $flop_count]
set stretch_lengths {}
foreach first [lrange $cuts 0 end-1] last [lrange $cuts 1 end] {
  lappend stretch_lengths [expr {$last - $first}]
}
set counts [chain_counts $stretch_lengths $scan_chains [expr {double($flop_count) / $scan_chains}]]
if {$counts eq ""} {
  puts "stretches between long hops: $stretch_lengths"
  set counts [list $scan_chains]
  set cuts [list 0 $flop_count]
} elseif {[llength $counts] > 1} {
  puts "chains cut at [expr {[llength $counts] - 1}] long hops: stretches of $stretch_lengths flops take $counts chains"
}
set chains {}
foreach first [lrange $cuts 0 end-1] last [lrange $cuts 1 end] count $counts {
  set length [expr {$last - $first}]
  for {set chain 0} {$chain < $count} {incr chain} {
    lappend chains [lrange $tour [expr {$first + $chain * $length / $count}] [expr {$first + ($chain + 1) * $length / $count - 1}]]
  }
}

# A synchronizer's first stage may feed only flops of its own clock, so no chain leaves one for a lockup latch or
# a scan output. In the build of ae2525e the pclk stretch of chain 0 ended on u_apb.u_ack_sync.meta, ahead of
# the lockup latch into clk, and the sign-off's crossing check failed. Such a flop changes places with the one
# before it.
proc first_stage {flop} {
  return [regexp {sync\.meta(\[\d+\])?\$} [string map {\\ ""} [[lindex $flop 0] getName]]]
}
set reordered {}
foreach order $chains {
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    if {![first_stage $flop]} {
      continue
    }
    if {$i < [llength $order] - 1 && [lindex $order $i+1 3] eq [lindex $flop 3]} {
      continue
    }
    set before [lindex $order $i-1]
    if {$i == 0 || [lindex $before 3] ne [lindex $flop 3] || [first_stage $before]} {
      error "no flop of its clock to change places with [[lindex $flop 0] getName] at a chain's end or clock change"
    }
    set order [lreplace $order $i-1 $i $flop $before]
    puts "scan: [[lindex $flop 0] getName] moved ahead of [[lindex $before 0] getName]"
  }
  lappend reordered $order
}
set chains $reordered

# A hop over the limit inside one clock domain would need a lockup latch that the rules allow only between
# clocks, so the order is refused.
set refused {}
foreach order $chains {
  foreach i [long_hops $order $scan_hop_limit] {
    set a [lindex $order [expr {$i - 1}]]
    set b [lindex $order $i]
    lappend refused [format "%s to %s: %.1f um" [[lindex $a 0] getName] [[lindex $b 0] getName] [distance $a $b]]
  }
}
if {$refused ne ""} {
  puts [join $refused "\n"]
  error "[llength $refused] scan hops over $scan_hop_limit um"
}

# Scan ports lose the tie cells that held them in the netlist.
proc detach_drivers {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    $iterm disconnect
    set inputs {}
    set loads 0
    foreach pin [$driver getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
        incr loads
      } elseif {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      foreach input $inputs {
        if {[llength [$input getITerms]] + [llength [$input getBTerms]] == 1} {
          detach_drivers $input
          odb::dbNet_destroy $input
        }
      }
    }
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

set latch_index 0
proc add_lockup {launch} {
  global block latch_master latch_index
  set inst [lindex $launch 0]
  set latch [odb::dbInst_create $block $latch_master scan_lockup_$latch_index]
  set net [odb::dbNet_create $block scan_lockup_${latch_index}_q]
  incr latch_index
  [$latch findITerm CLK] connect [[$inst findITerm CLK] getNet]
  [$latch findITerm Q] connect $net
  $latch setLocation {*}[$inst getLocation]
  $latch setPlacementStatus PLACED
  return [list $latch $net]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Stitch: scan_in[k], the flops, a lockup latch where the clock changes, scan_out[k]
set chain_file [open $build_dir/scan_chains.txt w]
puts $chain_file "# chain position instance kind (flop, or lockup and why); SDFH flops pass their state inverted"
set lockups 0
set lengths {}
set longest 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  lappend lengths [llength $order]
  set in_port "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"
  puts $chain_file "chain $chain $in_port $out_port flops [llength $order]"

  set net [port_net $in_port]
  set position 0
  set previous {}
  foreach flop $order {
    set inst [lindex $flop 0]
    if {$previous ne ""} {
      if {[lindex $flop 3] ne [lindex $previous 3]} {
        lassign [add_lockup $previous] latch latch_net
        [$latch findITerm D] connect $net
        puts $chain_file "$chain $position [$latch getName] lockup [lindex $previous 3] to [lindex $flop 3]"
        incr position
        incr lockups
        set net $latch_net
      } else {
        set longest [expr {max($longest, [distance $previous $flop])}]
      }
    }
    [$inst findITerm SI] connect $net
    puts $chain_file "$chain $position [string map {\\ ""} [$inst getName]] flop"
    incr position
    set net [output_net $inst QN]
    set previous $flop
  }

  if {$scan_end_lockup} {
    lassign [add_lockup $previous] latch latch_net
    [$latch findITerm D] connect $net
    puts $chain_file "$chain $position [$latch getName] lockup end"
    incr lockups
    set net $latch_net
  }

  set bterm [$block findBTerm $out_port]
  set old_net [$bterm getNet]
  if {$old_net ne "NULL"} {
    detach_drivers $old_net
    $bterm disconnect
    if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $bterm connect $net
}
close $chain_file

# The tie that held the scan inputs is left without loads.
set tie [$block findInst scan_tie]
if {$tie ne "NULL"} {
  set tie_net [[$tie findITerm L] getNet]
  if {[llength [$tie_net getITerms]] > 1} {
    error "[expr {[llength [$tie_net getITerms]] - 1}] scan inputs are still tied"
  }
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $tie_net
}
global_connect
check_supplies

# Chain lengths
set mean [expr {double($flop_count) / $scan_chains}]
foreach length $lengths {
  if {abs($length - $mean) > 0.05 * $mean} {
    error "chain lengths $lengths stray over 5% from the mean [format %.1f $mean]"
  }
}
puts [format "scan chains: %d, flops %d, lengths %s, lockup latches %d, longest hop within a clock %.1f um" \
  $scan_chains $flop_count [lsort -integer -unique $lengths] $lockups $longest]

# Scan flops stay where the chains were ordered: the repairs and legalization of the later stages moved some
# at the top by up to 10 um, past the hop limit.
foreach flop $flops {
  [lindex $flop 0] setPlacementStatus FIRM
}

save_checkpoint 5_scan_stitch 1
