# Static drop at the design point: 1.25 times the greater of probe and BIST power of each instance

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting DB $build_dir/10_eco.odb]
set signoff_dir [file join [file dirname $build_dir] signoff]
set power_table [setting POWER_TSV $signoff_dir/$design/power/instances.tsv]
set partition_power_table [setting PARTITION_POWER_TSV $signoff_dir/hj_partition/power/instances.tsv]
set report [setting REPORT $build_dir/ir_design_point.rpt]
set work_dir [setting IR_WORK_DIR [file join [file dirname $report] ir_design_point]]

set design_point_factor 1.25
set macro_bist_power 2.0e-3
set memory_macros {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set drop_limits {hj_partition 0.5 hj_engine 2.5}
set drop_limit [setting LIMIT_PERCENT [dict get $drop_limits $design]]
source [file join [file dirname [file normalize [info script]]] bump_plan.tcl]
set bump_layer [lindex $pdn_pin_layers end]
set physical_types {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}

set lines {}
set failures {}

proc note {text} {
  lappend ::lines $text
  puts $text
}

proc fail {text} {
  lappend ::failures $text
  note "FAIL: $text"
}

# Power table of a level, {instance {cell watts}}
proc read_power_table {file} {
  if {![file readable $file]} {
    error "power table $file not found"
  }
  set channel [open $file]
  set header [split [gets $channel] "\t"]
  if {$header ne {instance cell internal_w switching_w leakage_w total_w}} {
    close $channel
    error "$file: unexpected header [join $header ,]"
  }
  set rows {}
  set number 1
  while {[gets $channel line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    set fields [split $line "\t"]
    lassign $fields name cell internal switching leakage total
    if {[llength $fields] != 6 || ![string is double -strict $total] || $total < 0} {
      close $channel
      error "$file line $number: cannot read '$line'"
    }
    if {[dict exists $rows $name]} {
      close $channel
      error "$file line $number: $name appears twice"
    }
    dict set rows $name [list $cell $total]
  }
  close $channel
  if {[dict size $rows] == 0} {
    error "$file has no instances"
  }
  return $rows
}

proc bist_power {cell probe} {
  if {$cell in $::memory_macros} {
    return $::macro_bist_power
  }
  return $probe
}

proc design_point_power {cell probe} {
  return [expr {$::design_point_factor * max($probe, [bist_power $cell $probe])}]
}

# Totals of a table: probe, BIST, design point and the number of memory macros
proc table_totals {rows} {
  set probe 0.0
  set bist 0.0
  set point 0.0
  set macros 0
  dict for {name row} $rows {
    lassign $row cell watts
    set probe [expr {$probe + $watts}]
    set bist [expr {$bist + [bist_power $cell $watts]}]
    set point [expr {$point + [design_point_power $cell $watts]}]
    if {$cell in $::memory_macros} {
      incr macros
    }
  }
  return [list $probe $bist $point $macros]
}

proc physical_only {master} {
  return [expr {[$master getType] in $::physical_types || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# Nominal supply from the TT Liberty, which all its files must agree on
proc nominal_voltage {} {
  set voltages {}
  foreach file [timing_library_files TT] {
    set channel [open $file]
    set text [read $channel 20000]
    close $channel
    if {[regexp {nom_voltage\s*:\s*([0-9.eE+-]+)\s*;} $text -> volts]} {
      lappend voltages $volts
    }
  }
  set voltages [lsort -unique -real $voltages]
  if {[llength $voltages] != 1} {
    error "the TT Liberty gives nominal voltages {$voltages}, not one"
  }
  return [lindex $voltages 0]
}

# Bumps of a net that lie on a strap of the net's top layer, written as x, y, size and volts in um and V;
# returns their number and the number of the net's bumps inside the outline
proc write_bump_sources {net_name volts file} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $::bump_layer} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {$straps eq ""} {
    error "$net_name has no straps on $::bump_layer"
  }

  set half [dbu [expr {$::bump_size / 2}]]
  set channel [open $file w]
  set sites [bump_sites $net_name]
  set count 0
  foreach site $sites {
    lassign $site x y
    set x1 [expr {$x - $half}]
    set y1 [expr {$y - $half}]
    set x2 [expr {$x + $half}]
    set y2 [expr {$y + $half}]
    foreach strap $straps {
      lassign $strap sx1 sy1 sx2 sy2
      if {$sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
        puts $channel [format "%.3f, %.3f, %.1f, %s" [microns $x] [microns $y] $::bump_size $volts]
        incr count
        break
      }
    }
  }
  close $channel
  if {$count == 0} {
    error "no bump of $net_name lies inside the outline and on its $::bump_layer straps"
  }
  return [list $count [llength $sites]]
}

# Worst pin of a net in the solver's voltage file, {instance x y volts}
proc worst_pin {file ground} {
  set channel [open $file]
  gets $channel
  set worst {}
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {$worst eq "" || ($ground ? $volts > [lindex $worst 3] : $volts < [lindex $worst 3])} {
      set worst [list $inst $x $y $volts]
    }
  }
  close $channel
  if {$worst eq ""} {
    error "$file lists no pins"
  }
  return $worst
}

proc megawatts {watts} {
  return [format %.3f [expr {$watts * 1e3}]]
}

proc run {} {
  global design database power_table partition_power_table work_dir design_point_factor
  file mkdir $work_dir
  note "Static drop at the design point of $design"
  note "database: [file normalize $database]"
  note "power table: [file normalize $power_table]"

  # Database and libraries
  if {![file readable $database]} {
    error "database $database not found"
  }
  read_db $database
  read_physical_libraries
  read_timing_libraries TT
  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 0
  }
  set block [ord::get_db_block]
  set volts [nominal_voltage]
  note "supply: $volts V, the nominal voltage of the TT Liberty"

  # Powers by instance
  set rows [read_power_table $power_table]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "hj_partition"} {
      lappend partitions $inst
    }
  }
  if {$partitions ne ""} {
    note "partition power table: [file normalize $partition_power_table]"
    lassign [table_totals [read_power_table $partition_power_table]] part_probe part_bist part_point part_macros
    note [format "each hj_partition: probe %s mW, BIST %s mW (%d macros), design point %s mW" \
      [megawatts $part_probe] [megawatts $part_bist] $part_macros [megawatts $part_point]]
  }
  set probe_total 0.0
  set bist_total 0.0
  set point_total 0.0
  set macros 0
  set matched {}
  set missing {}
  set other_cells {}
  set physical 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [string map {\\ ""} [$inst getName]]
    if {[$master getName] eq "hj_partition"} {
      # A partition counts with its own level's totals, already at the design point.
      set probe $part_probe
      set bist $part_bist
      set point $part_point
      incr macros $part_macros
      if {[dict exists $rows $name]} {
        note "$name: table value [megawatts [lindex [dict get $rows $name] 1]] mW replaced by the partition's totals"
      }
    } elseif {[dict exists $rows $name]} {
      lassign [dict get $rows $name] cell probe
      if {$cell ne [$master getName]} {
        lappend other_cells "$name ([$master getName], $cell)"
      }
      set bist [bist_power $cell $probe]
      set point [design_point_power $cell $probe]
      if {$cell in $::memory_macros} {
        incr macros
      }
    } elseif {[physical_only $master]} {
      set probe 0.0
      set bist 0.0
      set point 0.0
      incr physical
    } else {
      lappend missing $name
      continue
    }
    dict set matched $name 1
    set probe_total [expr {$probe_total + $probe}]
    set bist_total [expr {$bist_total + $bist}]
    set point_total [expr {$point_total + $point}]
    set_pdnsim_inst_power -inst [$inst getName] -power $point
  }

  # Fillers and taps that the table has and the database lacks are left out, if they draw nothing.
  set extra {}
  set extra_physical 0
  dict for {name row} $rows {
    if {[dict exists $matched $name]} {
      continue
    }
    lassign $row cell watts
    set master [[ord::get_db] findMaster $cell]
    if {$master ne "NULL" && [physical_only $master] && $watts == 0} {
      incr extra_physical
    } else {
      lappend extra $name
    }
  }
  if {$other_cells ne ""} {
    fail "[llength $other_cells] instances differ in cell between the database and the table, for example\
      [join [lrange $other_cells 0 2] {, }]"
  }
  if {$missing ne ""} {
    fail "[llength $missing] database instances are not in the power table, for example [lrange $missing 0 4]"
  }
  if {$extra ne ""} {
    fail "[llength $extra] power table instances are not in the database, for example [lrange $extra 0 4]"
  }
  note "instances: [dict size $matched], $physical of them fillers and taps at 0 W outside the table;\
    $extra_physical fillers and taps of the table not in the database"

  # Design point
  set bound [expr {$design_point_factor * max($probe_total, $bist_total)}]
  set margin [expr {$point_total >= $bound * (1 - 1e-9) ? "PASS" : "FAIL"}]
  note ""
  note [format "%-14s %10s" power mW]
  note [format "%-14s %10s" probe [megawatts $probe_total]]
  note [format "%-14s %10s   %d macros at %.1f mW, other cells at probe power" BIST [megawatts $bist_total] $macros \
    [expr {$::macro_bist_power * 1e3}]]
  note [format "%-14s %10s   %.2f x the greater of probe and BIST, per instance" "design point" \
    [megawatts $point_total] $design_point_factor]
  note [format "%-14s %10s   %.2f x max(probe, BIST), %s" "lower bound" [megawatts $bound] $design_point_factor $margin]
  if {$margin ne "PASS"} {
    fail "the design point is below $design_point_factor x max(probe, BIST)"
  }

  # Sources
  set options {}
  set nets {VDD VSS}
  note ""
  if {$design eq "hj_engine"} {
    foreach net $nets {
      set file $work_dir/$net.vsrc
      lassign [write_bump_sources $net [expr {$net eq "VDD" ? $volts : 0}] $file] count inside
      dict set options $net [list -vsrc $file]
      note "sources of $net: $count bumps, those of its $inside inside the outline that lie on its $::bump_layer\
        straps ($::bump_size um bumps on a $::bump_pitch um checkerboard from\
        ([join $::bump_origin {, }]) um)"
    }
  } else {
    foreach net $nets {
      dict set options $net {-fed_at_ports}
    }
    note "sources: the supply pins of the block on [join $::pdn_pin_layers ,]"
  }
  set_pdnsim_net_voltage -net VDD -voltage $volts
  set_pdnsim_net_voltage -net VSS -voltage 0

  # Drop by net
  set results {}
  foreach net $nets {
    set command [list analyze_power_grid -net $net {*}[dict get $options $net] \
      -error_file $work_dir/$net.errors -voltage_file $work_dir/$net.voltage.csv]
    if {[catch {tee -variable output $command} message]} {
      fail "analyze_power_grid on $net stopped: $message"
      continue
    }
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V} $output -> drop]
        || ![regexp {Total power\s*:\s*([0-9.eE+-]+)\s*W} $output -> solved_power]} {
      fail "no worst drop or total power found in the analysis of $net"
      continue
    }
    # The solver prints three digits, so its total is held to 1% of the design point.
    if {abs($solved_power - $point_total) > 0.01 * $point_total} {
      fail "$net: the solver took $solved_power W, not the design point's [format %.4g $point_total] W"
    }
    if {[catch {worst_pin $work_dir/$net.voltage.csv [expr {$net eq "VSS"}]} worst]} {
      fail "$net: $worst"
      continue
    }
    dict set results $net [list $drop $worst]
  }

  note ""
  note [format "%-6s %10s %8s %8s  %-6s %s" net "drop mV" "%" "limit %" result "worst pin at um"]
  foreach net $nets {
    if {![dict exists $results $net]} {
      note [format "%-6s %10s %8s %8.2f  %s" $net - - $::drop_limit FAIL]
      continue
    }
    lassign [dict get $results $net] drop worst
    set percent [expr {100.0 * $drop / $volts}]
    set verdict [expr {$percent <= $::drop_limit ? "PASS" : "FAIL"}]
    note [format "%-6s %10.3f %8.3f %8.2f  %-6s %s, %s (%s)" $net [expr {$drop * 1e3}] $percent $::drop_limit $verdict \
      [lindex $worst 1] [lindex $worst 2] [string map {\\ ""} [lindex $worst 0]]]
    if {$verdict ne "PASS"} {
      lappend ::failures "$net drop [format %.3f $percent]% exceeds $::drop_limit%"
    }
  }

  # Drop maps
  set outline {}
  foreach point [outline_points] {
    lappend outline [microns [lindex $point 0]] [microns [lindex $point 1]]
  }
  set blocks [join [lmap inst [block_macros] {
    set box [$inst getBBox]
    format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
  }] ";"]
  foreach net [dict keys $results] {
    set map [file join [file dirname $::report] ${design}_${net}_drop.png]
    if {[catch {exec klayout -zz -r [file join $::repo_dir scripts drop_map.py] -rd voltages=$work_dir/$net.voltage.csv \
      -rd supply=$volts -rd ground=[expr {$net eq "VSS"}] -rd limit=$::drop_limit -rd outline=$outline \
      -rd blocks=$blocks -rd out=$map} output]} {
      fail "no drop map of $net: $output"
    } else {
      note $output
    }
  }
}

if {[catch run message]} {
  fail $message
}

note ""
if {$failures eq ""} {
  note "ir_design_point: PASS"
} else {
  note "ir_design_point: FAIL ([llength $failures] faults)"
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines "\n"]
close $channel
exit [expr {$failures eq "" ? 0 : 1}]
