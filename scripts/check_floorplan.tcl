# Holds a placed or routed level to its floorplan, routing-layer and scan settings

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

# A checkpoint can be read only by the tool that wrote it, so the final DEF is the default.
read_physical_libraries
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  read_db $::env(CHECK_DB)
} else {
  set def $build_dir/final.def
  if {[info exists ::env(CHECK_DEF)] && $::env(CHECK_DEF) ne ""} {
    set def $::env(CHECK_DEF)
  }
  read_def $def
}
set chain_file $build_dir/scan_chains.txt
if {[info exists ::env(CHECK_CHAINS)] && $::env(CHECK_CHAINS) ne ""} {
  set chain_file $::env(CHECK_CHAINS)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set results {}
set failed 0

proc report {name faults summary} {
  global results failed
  if {$faults eq ""} {
    puts "PASS $name: $summary"
  } else {
    incr failed
    puts "FAIL $name: $summary"
    foreach fault [lrange $faults 0 19] {
      puts "    $fault"
    }
    if {[llength $faults] > 20} {
      puts "    and [expr {[llength $faults] - 20}] more"
    }
  }
  lappend results $name
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc hop {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc is_filler {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Utilization: cells, taps and macros over the core
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_filler $master]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set utilization [expr {$area / [core_area]}]
if {[info exists utilization_target]} {
  set faults {}
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    lappend faults [format "utilization %.3f lies outside %.2f +- %.2f" $utilization $utilization_target $utilization_tolerance]
  }
  report utilization $faults [format "%.3f, target %.2f +- %.2f" $utilization $utilization_target $utilization_tolerance]
} else {
  puts [format "NOTE utilization: %.3f, no target at this level" $utilization]
}

# Macro keep-outs: no cell within a halo of a macro
set halo [dbu $macro_halo]
set zones {}
foreach macro [block_macros] {
  set box [$macro getBBox]
  lappend zones [list [plain_name $macro] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set faults {}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      lappend faults "[plain_name $inst] lies within $macro_halo um of $name"
    }
  }
}
report keep-outs $faults "$cells cells against [llength $zones] macros with a $macro_halo um halo"

# Macro orientation
set faults {}
foreach macro [block_macros] {
  set planned [planned_orientation [$macro getName]]
  if {[$macro getOrient] ne $planned} {
    lappend faults "[plain_name $macro] is [$macro getOrient], planned $planned"
  }
}
report orientation $faults "[llength [block_macros]] macros against the plan"

# Pin sides
set die [$block getDieArea]
set regions [pin_regions]
set faults {}
set pins 0
dict for {group ports} [pin_group_ports] {
  lassign [dict get $regions $group] edge start end
  foreach port $ports {
    set bterm [$block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    incr pins
    switch $edge {
      top {
        set on_edge [expr {[$box yMax] == [$die yMax]}]
        set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      bottom {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set along [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      left {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      right {
        set on_edge [expr {[$box xMax] == [$die xMax]}]
        set along [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
    if {!$on_edge || $along < $start || $along > $end} {
      lappend faults [format "%s (%s) at (%.3f, %.3f) lies outside %s %.3f-%.3f" [$bterm getName] $group \
        [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        $edge $start $end]
    }
  }
}
report pin-sides $faults "$pins pins in [dict size $regions] groups"

# Routing layers: the settings against the level's limits, and the pins and the grid within them
proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
set faults {}
regexp {(M\d+)-(M\d+)} $signal_layers -> min_layer max_layer
set limits [read [open [file join $repo_dir signoff $design.limits.toml]]]
if {![regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> limit_layer]
    || ![regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> limit_supply_layer]} {
  lappend faults "signoff/$design.limits.toml gives no top_layer or top_supply_layer"
} else {
  if {$max_layer ne $limit_layer} {
    lappend faults "signals route up to $max_layer, the limits say $limit_layer"
  }
  set supply_top [lindex [lsort -command {apply {{a b} {expr {[layer_level $a] - [layer_level $b]}}}} \
    [concat [dict keys $pdn_straps] $pdn_pin_layers]] end]
  if {$supply_top ne $limit_supply_layer} {
    lappend faults "the grid reaches $supply_top, the limits say $limit_supply_layer"
  }
}
if {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] != [layer_level $max_layer]} {
  lappend faults "the layout routes up to level [$block getMaxRoutingLayer], not $max_layer"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $pdn_pin_layers} {
          lappend faults "supply pin [$bterm getName] on $layer, not $pdn_pin_layers"
        }
      } elseif {[layer_level $layer] < [layer_level $min_layer] || [layer_level $layer] > [layer_level $max_layer]} {
        lappend faults "pin [$bterm getName] on $layer, outside $signal_layers"
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_level $limit_supply_layer]} {
        lappend faults "[$net getName] has a wire on [$layer getName]"
      }
    }
  }
}
report routing-layers [lsort -unique $faults] "signals $signal_layers, supply up to $limit_supply_layer, pins within them"

# Channels between partitions
if {[info exists channel_limit]} {
  set partitions {}
  foreach macro [block_macros] {
    if {[[$macro getMaster] getName] eq "hj_partition"} {
      lappend partitions $macro
    }
  }
  set faults {}
  set widths {}
  foreach a $partitions {
    set ab [$a getBBox]
    foreach direction {east north} {
      set nearest {}
      foreach b $partitions {
        set bb [$b getBBox]
        if {$direction eq "east" && [$bb xMin] >= [$ab xMax] && [$bb yMin] < [$ab yMax] && [$bb yMax] > [$ab yMin]} {
          set gap [microns [expr {[$bb xMin] - [$ab xMax]}]]
        } elseif {$direction eq "north" && [$bb yMin] >= [$ab yMax] && [$bb xMin] < [$ab xMax] && [$bb xMax] > [$ab xMin]} {
          set gap [microns [expr {[$bb yMin] - [$ab yMax]}]]
        } else {
          continue
        }
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
          set nearest [list [$b getName] $gap]
        }
      }
      if {$nearest ne ""} {
        lassign $nearest name gap
        lappend widths [format "%s-%s %.2f" [$a getName] $name $gap]
        if {$gap > $channel_limit} {
          lappend faults [format "channel %s to %s is %.2f um" [$a getName] $name $gap]
        }
      }
    }
  }
  report channels $faults "[join $widths {, }] um, limit $channel_limit"
}

# Scan chains, traced through the netlist from scan_in[k] to scan_out[k]
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# What a net feeds on a chain: scan inputs of flops, lockup latches and ports, looked for behind buffers
proc chain_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend sinks [list block "[$inst getName]/$pin"]
      } elseif {[is_buffer $inst]} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet]
        }
      }
    }
  }
  return $sinks
}

# Clock port behind a register's clock pin, through buffers and clock gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 50 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return none
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_buffer $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return "[[$driver getMaster] getName] output"
    }
  }
  return none
}

set faults {}
set chain_flops {}
set traced {}
set lockups 0
set longest 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend faults "scan_in\[$chain\] is missing or open"
    continue
  }
  set elements {}
  set net [$bterm getNet]
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      lappend faults "chain $chain: [llength $sinks] scan sinks on [$net getName] ($sinks)"
      break
    }
    lassign [lindex $sinks 0] kind inst
    if {$kind eq "port"} {
      if {$inst ne "scan_out\[$chain\]"} {
        lappend faults "chain $chain ends on $inst"
      }
      break
    }
    if {$kind eq "block"} {
      lappend faults "chain $chain runs into $inst"
      break
    }
    if {[llength $elements] > 100000 || [lsearch -exact $elements $inst] >= 0} {
      lappend faults "chain $chain loops at [plain_name $inst]"
      break
    }
    lappend elements $inst
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL"} {
      lappend faults "chain $chain stops at [plain_name $inst]"
      break
    }
  }

  # Each element with its clock, then the lockup rules and the hops
  set flop_count 0
  set previous {}
  set previous_domain {}
  set names {}
  set count [llength $elements]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $elements $i]
    set domain [clock_domain $inst]
    lappend names [plain_name $inst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr flop_count
      dict set chain_flops [$inst getName] $chain
      if {$previous ne "" && [string match SDFH* [[$previous getMaster] getName]] && $domain ne $previous_domain} {
        lappend faults "chain $chain passes from $previous_domain to $domain at [plain_name $inst] without a lockup latch"
      }
    } else {
      incr lockups
      set next [lindex $elements [expr {$i + 1}]]
      if {$previous eq "" || $domain ne $previous_domain} {
        lappend faults "lockup [plain_name $inst] is not clocked by the clock that launches into it"
      }
      if {$next eq ""} {
        if {!$scan_end_lockup} {
          lappend faults "chain $chain ends on a lockup latch"
        }
      } elseif {[clock_domain $next] eq $domain} {
        lappend faults "lockup [plain_name $inst] stands where the clock does not change"
      }
    }
    if {$previous ne ""} {
      set length [hop $previous $inst]
      # The hop out of a lockup latch into the other clock may be long; every other one is held to the limit.
      set crossing [expr {![string match SDFH* [[$previous getMaster] getName]] && $domain ne $previous_domain}]
      if {$length > $scan_hop_limit && !$crossing} {
        lappend faults [format "chain %d: hop of %.1f um from %s to %s" $chain $length [plain_name $previous] [plain_name $inst]]
      }
      if {!$crossing} {
        set longest [expr {max($longest, $length)}]
      }
    }
    set previous $inst
    set previous_domain $domain
  }
  if {$scan_end_lockup && ($previous eq "" || [string match SDFH* [[$previous getMaster] getName]])} {
    lappend faults "chain $chain does not end on a lockup latch"
  }
  dict set traced $chain [list $flop_count $names]
}

# Chain lengths within 5% of the mean, and every scan flop on one chain
set lengths [lmap {chain entry} $traced {lindex $entry 0}]
if {$lengths ne ""} {
  set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
  foreach {chain entry} $traced {
    if {abs([lindex $entry 0] - $mean) > 0.05 * $mean} {
      lappend faults [format "chain %d has %d flops, mean %.1f" $chain [lindex $entry 0] $mean]
    }
  }
}
set missing 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chain_flops [$inst getName]]} {
    incr missing
    if {$missing <= 5} {
      lappend faults "[plain_name $inst] is on no chain"
    }
  }
}
if {$missing > 5} {
  lappend faults "[expr {$missing - 5}] more scan flops are on no chain"
}

# The hand-off file lists the same order
if {![file exists $chain_file]} {
  lappend faults "no chain file $chain_file"
} else {
  set listed {}
  foreach line [split [read [open $chain_file]] "\n"] {
    if {[regexp {^(\d+) \d+ (\S+) (flop|lockup)} $line -> chain name]} {
      dict lappend listed $chain $name
    }
  }
  foreach {chain entry} $traced {
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne [lindex $entry 1]} {
      lappend faults "chain $chain in $chain_file differs from the netlist"
    }
  }
}

# At the top, the partitions' chains pass straight between their ports and the top's
foreach macro [block_macros] {
  if {![regexp {^u_part(\d+)$} [$macro getName] -> index]} {
    continue
  }
  for {set k 0} {$k < 8} {incr k} {
    set chain [expr {8 + 8 * $index + $k}]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL" || [chain_sinks $net] ne [list [list block "u_part$index/scan_in\[$k\]"]]} {
      lappend faults "scan_in\[$chain\] does not reach u_part$index/scan_in\[$k\]"
    }
    set net [[$macro findITerm "scan_out\[$k\]"] getNet]
    if {$net eq "NULL" || [chain_sinks $net] ne [list [list port "scan_out\[$chain\]"]]} {
      lappend faults "u_part$index/scan_out\[$k\] does not reach scan_out\[$chain\]"
    }
  }
}

report scan-chains $faults [format "%d chains, flops %s, %d lockup latches, longest hop within a clock %.1f um, limit %.0f" \
  [dict size $traced] [lsort -integer -unique $lengths] $lockups $longest $scan_hop_limit]

puts "floorplan checks of $design: [expr {[llength $results] - $failed}] passed, $failed failed"
if {$failed} {
  exit 1
}
