# Compares the top's port slacks through its Liberty view with flat timing, by port group
# Usage: tclsh scripts/compare_port_arcs.tcl FLAT_TABLE VIEW_TABLE [TOLERANCE_PS]
# Both tables come from scripts/port_timing.tcl at one corner.

# The tolerance, 10 ps, is a third of the 30 ps setup uncertainty that every clock carries.
set tolerance 10.0
if {[llength $argv] < 2 || [llength $argv] > 3} {
  puts stderr "usage: compare_port_arcs.tcl FLAT_TABLE VIEW_TABLE \[TOLERANCE_PS\]"
  exit 2
}
lassign $argv flat_file view_file
if {[llength $argv] == 3} {
  set tolerance [lindex $argv 2]
}

# Port groups of the top, in the order of the first pattern that matches
set groups {
  ingress {s_axis_*}
  result  {m_axis_*}
  apb     {paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  tap     {tms tdi tdo}
  scan    {scan_*}
  reset   {rst_n por_n presetn trst_n}
}

proc read_table {file} {
  if {![file readable $file]} {
    puts "compare port arcs: FAIL, $file not found"
    exit 1
  }
  set channel [open $file]
  set rows {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3} {
      puts "compare port arcs: FAIL, $file line $number does not read as port, setup, hold: $line"
      exit 1
    }
    lassign $line port setup hold
    foreach value [list $setup $hold] {
      if {$value ne "-" && ![string is double -strict $value]} {
        puts "compare port arcs: FAIL, $file line $number has no slack: $line"
        exit 1
      }
    }
    dict set rows $port [list $setup $hold]
  }
  close $channel
  if {![dict size $rows]} {
    puts "compare port arcs: FAIL, $file holds no port"
    exit 1
  }
  return $rows
}

proc port_group {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return other
}

set flat [read_table $flat_file]
set view [read_table $view_file]

set faults {}
foreach port [dict keys $view] {
  if {![dict exists $flat $port]} {
    lappend faults "$port is in the view but not in the flat netlist"
  }
}

# Worst difference of each group, setup and hold apart
set summary {}
foreach {group patterns} [concat $groups {other {}}] {
  dict set summary $group {ports 0 timed 0 setup 0.0 setup_port - hold 0.0 hold_port -}
}
dict for {port slacks} $flat {
  set group [port_group $port]
  dict with summary $group {
    incr ports
  }
  if {![dict exists $view $port]} {
    lappend faults "$port is in the flat netlist but not in the view"
    continue
  }
  set timed 0
  foreach side {setup hold} flat_slack $slacks view_slack [dict get $view $port] {
    if {$flat_slack eq "-" && $view_slack eq "-"} {
      continue
    }
    if {$flat_slack eq "-" || $view_slack eq "-"} {
      lappend faults "$port: $side is timed only [expr {$flat_slack eq "-" ? "through the view" : "flat"}]"
      continue
    }
    set timed 1
    set difference [expr {$view_slack - $flat_slack}]
    if {abs($difference) > abs([dict get $summary $group $side])} {
      dict set summary $group $side $difference
      dict set summary $group ${side}_port $port
    }
  }
  if {$timed} {
    dict with summary $group {
      incr timed
    }
  }
}

puts "Port slack through the view less flat slack, ps (positive: the view is optimistic); tolerance $tolerance ps"
puts [format "%-8s %6s %6s %9s  %-24s %9s  %-24s" group ports timed setup "worst setup port" hold "worst hold port"]
set failed_groups 0
dict for {group row} $summary {
  dict with row {
    if {$ports == 0} {
      continue
    }
    set verdict pass
    if {abs($setup) > $tolerance || abs($hold) > $tolerance} {
      set verdict FAIL
      incr failed_groups
    }
    puts [format "%-8s %6d %6d %9.2f  %-24s %9.2f  %-24s %s" $group $ports $timed $setup $setup_port $hold \
      $hold_port $verdict]
  }
}

if {$faults ne ""} {
  puts [join [lrange $faults 0 20] "\n"]
}
if {$failed_groups || $faults ne ""} {
  puts "compare port arcs: FAIL, $failed_groups groups beyond $tolerance ps, [llength $faults] ports timed on one side only"
  exit 1
}
puts "compare port arcs: pass, every group within $tolerance ps"
