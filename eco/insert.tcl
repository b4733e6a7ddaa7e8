# ECO 1: the MISSES counter added to the released top's routed database
# New cells take free sites beside the registers they join; no cell of the start layout moves. The result is
# saved as this build's 8_route_global, so that the released detailed route, ECO and finish stages go on from it.

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]
source [file join $flow_dir timing.tcl]

read_db $::env(START_DB)
read_corner_libraries
set ::clock_tree_built 1
read_tree_constraints
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set db [ord::get_db]
set report $build_dir/eco1_insert.rpt
file delete $report
proc note {text} {
  puts $text
  set file [open $::report a]
  puts $file $text
  close $file
}

# The database escapes brackets in instance names, the netlists do not.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Registers of the start layout by their RTL names
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]]} {
    dict set registers [regsub {\$.*$} [plain_name $inst] ""] $inst
  }
}

proc start_register {rtl_name} {
  if {![dict exists $::registers $rtl_name]} {
    error "no register $rtl_name in the start layout"
  }
  return [dict get $::registers $rtl_name]
}

# Routes of the start layout
set_routing_layers -signal $signal_layers -clock $clock_layers
regexp {M(\d+)-M(\d+)} $signal_layers -> bottom top
set_global_routing_layer_adjustment M$bottom-M[expr {$bottom + 1}] 0.25
set_global_routing_layer_adjustment M[expr {$bottom + 2}]-M$top 0.10
remove_fillers
set start_insts [$block getInsts]
global_route -start_incremental -congestion_report_file $build_dir/eco1_congestion.rpt

set new_insts {}
set touched_nets {}
proc new_inst {master_name name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  if {[$::block findNet [db_name $name]] ne "NULL"} {
    error "instance name $name is a net's"
  }
  set inst [odb::dbInst_create $::block $master [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name"
  }
  lappend ::new_insts $inst
  return $inst
}

# Netlist readers refuse a net and an instance of one name.
proc patch_net {name} {
  if {[$::block findInst $name] ne "NULL"} {
    error "net name $name is an instance's"
  }
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] $net
}

# New registers and their fan-in cones
# eco/cones.py copies the cones from the patched RTL's synthesis; scan twins replace its plain flops.
set patch_file $build_dir/eco1_cones.txt
set channel [open $patch_file]
set patch_lines [split [read $channel] "\n"]
close $channel
set sources {}
set new_registers {}
set new_by_rtl {}
foreach line $patch_lines {
  if {[regexp {^source (\S+) (.*)$} $line -> net source]} {
    dict set sources $net $source
  }
}
set leaf_pins {}
foreach line $patch_lines {
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  set words [split $line " "]
  switch [lindex $words 0] {
    register {
      lassign $words - name master
      if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
        error "no scan twin for $master"
      }
      set inst [new_inst SDFHx${drive}_ASAP7_75t_$vt $name]
      dict set new_registers $name $inst
      dict set new_by_rtl [regsub {\$.*$} $name ""] $inst
    }
    cell {
      lassign $words - name master
      new_inst $master $name
    }
    connect {
      lassign $words - name pin net
      set inst [$block findInst [db_name $name]]
      if {[dict exists $sources $net]} {
        lappend leaf_pins [list $inst $pin [dict get $sources $net]]
      } else {
        attach $inst $pin [patch_net $net]
      }
    }
    source {
    }
    default {
      error "unknown line in $patch_file: $line"
    }
  }
}
note "cones: [dict size $new_registers] registers and [expr {[llength $new_insts] - [dict size $new_registers]}] gates"

# MISSES counter
# The counter repeats DROPPED's logic (misses_count + evt_miss, cleared as the other counters are), so its gates
# are copies of dropped_count's fan-in cone in the start layout, already sized for this layout, with
# dropped_count and evt_drop read as misses_count and evt_miss. A gate whose output also serves logic outside
# that cone, and whose inputs come from neither, stays shared: its net feeds the copy as it is.
proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]}]
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set templates {}
set template_qn {}
for {set bit 0} {$bit < 32} {incr bit} {
  set template [start_register "u_regs.dropped_count\[$bit\]"]
  set name [string map {dropped_count misses_count} [plain_name $template]]
  set counter [new_inst [[$template getMaster] getName] $name]
  dict set new_registers $name $counter
  dict set new_by_rtl "u_regs.misses_count\[$bit\]" $counter
  dict set templates [$template getName] $counter
  set qn [patch_net eco1_misses_count_net_$bit]
  attach $counter QN $qn
  dict set template_qn [[[$template findITerm QN] getNet] getName] $qn
}
set drop_event [start_register u_return.evt_drop]
dict set template_qn [[[$drop_event findITerm QN] getNet] getName] \
  [[[dict get $new_by_rtl u_return.evt_miss] findITerm QN] getNet]

# Fan-in cone of dropped_count, to the registers
set cone {}
set queue {}
dict for {name counter} $templates {
  lappend queue [[[$block findInst $name] findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [is_register [$driver getInst]] || [dict exists $cone [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  dict set cone [$inst getName] $inst
  lappend queue {*}[input_nets $inst]
}

# Gates that depend on the template registers, and gates that stay shared
set depends {}
proc depends_on_template {inst} {
  set name [$inst getName]
  if {[dict exists $::depends $name]} {
    return [dict get $::depends $name]
  }
  dict set ::depends $name 0
  set result 0
  foreach net [input_nets $inst] {
    if {[dict exists $::template_qn [$net getName]]} {
      set result 1
    } else {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [dict exists $::cone [[$driver getInst] getName]] \
        && [depends_on_template [$driver getInst]]} {
        set result 1
      }
    }
  }
  dict set ::depends $name $result
  return $result
}
set shared {}
dict for {name inst} $cone {
  if {[depends_on_template $inst]} {
    continue
  }
  foreach sink [[output_net $inst] getITerms] {
    set sink_inst [$sink getInst]
    if {$sink_inst ne $inst && ![dict exists $cone [$sink_inst getName]] \
      && ![dict exists $templates [$sink_inst getName]]} {
      dict set shared $name 1
    }
  }
}

# Copies of the rest
set copies {}
set copied_nets {}
set queue {}
dict for {name counter} $templates {
  lappend queue [[[$block findInst $name] findITerm D] getNet]
}
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $cone [[$driver getInst] getName]]} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $shared [$inst getName]] || [dict exists $copies [$inst getName]]} {
    continue
  }
  set copy [new_inst [[$inst getMaster] getName] eco1_misses_[regsub -all {\W} [plain_name $inst] _]]
  dict set copies [$inst getName] $copy
  dict set copied_nets [$net getName] [patch_net eco1_misses_net_[regsub -all {\W} [$net getName] _]]
  lappend queue {*}[input_nets $inst]
}
proc copied_net {net} {
  if {[dict exists $::copied_nets [$net getName]]} {
    return [dict get $::copied_nets [$net getName]]
  }
  if {[dict exists $::template_qn [$net getName]]} {
    return [dict get $::template_qn [$net getName]]
  }
  return $net
}
set anchors {}
dict for {name copy} $copies {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    attach $copy [[$iterm getMTerm] getName] [copied_net $net]
  }
  dict set anchors [$copy getName] [location $inst]
}
dict for {name counter} $templates {
  attach $counter D [copied_net [[[$block findInst $name] findITerm D] getNet]]
  dict set anchors [$counter getName] [location [$block findInst $name]]
}
note "MISSES counter: [dict size $copies] gates copied from dropped_count's cone, [dict size $shared] shared"

# MISSES read
# In the start layout 0x058 is unlisted: a read there loads reg_rdata with 0 and sets reg_error. The read
# therefore only has to OR misses_count into the data registers' D and clear the error's D, with the decode
# below. Register outputs are QN, so each address bit's QN is 1 where the address bit is 0 (0x058 has bits 3,
# 4 and 6 set). The read also needs reg_valid, a read and core_rst_n.
set read_high [new_inst AND5x1_ASAP7_75t_R eco1_read_high]
set read_low [new_inst AND5x1_ASAP7_75t_R eco1_read_low]
set read_zeros [new_inst NOR3x1_ASAP7_75t_R eco1_read_zeros]
set read_zeros_address [new_inst NOR2x1_ASAP7_75t_R eco1_read_zeros_address]
set read [new_inst AND4x1_ASAP7_75t_R eco1_read]
set read_inverter [new_inst INVx4_ASAP7_75t_R eco1_read_inverter]
foreach {inst pin register} [list \
  $read_high A "u_apb.access_addr\[11\]" $read_high B "u_apb.access_addr\[10\]" \
  $read_high C "u_apb.access_addr\[9\]" $read_high D "u_apb.access_addr\[8\]" \
  $read_high E "u_apb.access_addr\[7\]" \
  $read_low A "u_apb.access_addr\[5\]" $read_low B "u_apb.access_addr\[2\]" \
  $read_low C "u_apb.access_addr\[1\]" $read_low D "u_apb.access_addr\[0\]" \
  $read_low E u_apb.access_write \
  $read_zeros A u_apb.reg_valid $read_zeros B u_reset.u_core_sync.stable \
  $read_zeros C "u_apb.access_addr\[6\]" \
  $read_zeros_address A "u_apb.access_addr\[4\]" $read_zeros_address B "u_apb.access_addr\[3\]"] {
  lappend leaf_pins [list $inst $pin "inst [plain_name [start_register $register]] QN"]
}
foreach {pin driver} [list A $read_high B $read_low C $read_zeros D $read_zeros_address] {
  set net [patch_net eco1_read_[string tolower $pin]]
  attach $driver Y $net
  attach $read $pin $net
}
set read_net [patch_net eco1_read_net]
attach $read Y $read_net
attach $read_inverter A $read_net
set read_n_net [patch_net eco1_read_n]
attach $read_inverter Y $read_n_net

# Each data bit: D = old D | (read & misses_count[bit]), with misses_count's QN
for {set bit 0} {$bit < 32} {incr bit} {
  set data [start_register "u_regs.reg_rdata\[$bit\]"]
  set counter [dict get $new_by_rtl "u_regs.misses_count\[$bit\]"]
  set old_d [[$data findITerm D] getNet]
  set select [new_inst NOR2x1_ASAP7_75t_R eco1_misses_select_$bit]
  set merge [new_inst OR2x2_ASAP7_75t_R eco1_misses_merge_$bit]
  attach $select A $read_n_net
  attach $select B [[$counter findITerm QN] getNet]
  set select_net [patch_net eco1_misses_select_net_$bit]
  attach $select Y $select_net
  attach $merge A $old_d
  attach $merge B $select_net
  [$data findITerm D] disconnect
  set d_net [patch_net eco1_misses_data_$bit]
  attach $merge Y $d_net
  attach $data D $d_net
}

# The error: D = old D & !read
set error_register [start_register u_regs.reg_error]
set old_d [[$error_register findITerm D] getNet]
set error_gate [new_inst AND2x2_ASAP7_75t_R eco1_misses_error]
attach $error_gate A $old_d
attach $error_gate B $read_n_net
[$error_register findITerm D] disconnect
set d_net [patch_net eco1_misses_error_net]
attach $error_gate Y $d_net
attach $error_register D $d_net
note "with the MISSES read: [llength $new_insts] new cells"

# Placement
# Each new cell starts at the mean of the cells it connects to, the new ones as they stand, and a few rounds
# settle the cones. The start layout's cells are locked, so that legalization puts the new cells into free
# sites and moves nothing else.
set fixed_points {}
foreach leaf $leaf_pins {
  lassign $leaf inst pin source
  lassign $source kind name
  if {$kind eq "inst"} {
    dict lappend fixed_points [$inst getName] [location [$block findInst [db_name $name]]]
  }
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[lsearch -exact $new_insts $other_inst] < 0} {
        dict lappend fixed_points [$inst getName] [location $other_inst]
      }
    }
  }
}
set positions {}
foreach inst $new_insts {
  if {[dict exists $anchors [$inst getName]]} {
    dict set positions [$inst getName] [dict get $anchors [$inst getName]]
    continue
  }
  set points [expr {[dict exists $fixed_points [$inst getName]] ? [dict get $fixed_points [$inst getName]] : {}}]
  if {$points eq ""} {
    set points [list [location [start_register u_regs.clear_counters_q]]]
  }
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $anchors [$inst getName]]} {
      continue
    }
    set points [expr {[dict exists $fixed_points [$inst getName]] ? [dict get $fixed_points [$inst getName]] : {}}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [dict exists $positions [$other_inst getName]]} {
          lappend points [dict get $positions [$other_inst getName]]
        }
      }
    }
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    dict set positions [$inst getName] [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
}

# Inputs from the start layout's registers
# Each takes the copy of its net, through buffers and pairs of inverters, whose driver is nearest to where the
# new cell goes, so that no buffer tree's root gains a load far away. Where even that driver stands over
# leaf_reach away, a new buffer beside it drives the long wire: the evt_miss cone reads all four channel stages.
set leaf_reach 30.0
set leaf_buffers 0
proc equivalent_nets {net} {
  set found [list $net]
  set parity [dict create [$net getName] 0]
  set queue [list $net]
  while {[llength $queue]} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)x} [[$inst getMaster] getName] -> kind]} {
        continue
      }
      set output [output_net $inst]
      if {$output eq "NULL" || [dict exists $parity [$output getName]]} {
        continue
      }
      set flip [expr {$kind eq "INV"}]
      dict set parity [$output getName] [expr {[dict get $parity [$current getName]] ^ $flip}]
      if {![dict get $parity [$output getName]]} {
        lappend found $output
      }
      lappend queue $output
    }
  }
  return $found
}

foreach leaf $leaf_pins {
  lassign $leaf inst pin source
  set kind [lindex $source 0]
  switch $kind {
    inst {
      lassign $source - name driver_pin
      set root [[[$block findInst [db_name $name]] findITerm $driver_pin] getNet]
      if {$root eq "NULL"} {
        error "$name/$driver_pin has no net"
      }
      set target [dict get $positions [$inst getName]]
      set best $root
      set best_distance -1
      foreach net [equivalent_nets $root] {
        set driver [$net getFirstOutput]
        set gap [distance [location [$driver getInst]] $target]
        if {$best_distance < 0 || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
      if {[microns $best_distance] > $leaf_reach} {
        set buffer [new_inst BUFx4_ASAP7_75t_R eco1_leaf_buffer_[incr leaf_buffers]]
        attach $buffer A $best
        set best [patch_net eco1_leaf_net_$leaf_buffers]
        attach $buffer Y $best
        dict set positions [$buffer getName] [location [[[[$buffer findITerm A] getNet] getFirstOutput] getInst]]
      }
      attach $inst $pin $best
    }
    port {
      attach $inst $pin [[$block findBTerm [lindex $source 1]] getNet]
    }
    default {
      error "a cone needs [lindex $source 0] [lindex $source 1], which this ECO does not place"
    }
  }
}
note "inputs from the start layout: $leaf_buffers of them buffered beside their drivers"

set locked {}
foreach inst $start_insts {
  if {[$inst getPlacementStatus] in {PLACED FIRM}} {
    lappend locked [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
# A cell that rail_cuts.tcl finds no room for beside its place starts again a few microns further off.
for {set attempt 1} {1} {incr attempt} {
  detailed_placement
  if {![catch {source [file join $flow_dir rail_cuts.tcl]} message]} {
    break
  }
  if {$attempt == 6 || ![info exists stuck] || ![llength $stuck]} {
    error $message
  }
  foreach name $stuck {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + ($attempt % 2 ? 1 : -1) * [dbu [expr {4.0 * $attempt}]]}] $y
    note "no room clear of the rail cuts for $name; it starts [expr {4 * $attempt}] um off"
  }
}
foreach item $locked {
  lassign $item inst status
  $inst setPlacementStatus $status
}
check_placement
set worst_move 0
foreach inst $new_insts {
  set move [microns [distance [location $inst] [dict get $positions [$inst getName]]]]
  set worst_move [expr {max($worst_move, $move)}]
}
note [format "placement: %d new cells, at most %.1f um from their targets" [llength $new_insts] $worst_move]

# Clock and scan enable
# A new register joins the clock leaf of the nearest register of its own module on the ungated clk tree, the
# branch that serves the other counters, and the scan enable net of the nearest scan flop.
dict for {name inst} $new_registers {
  set module [regsub {\.[^.]*$} $name ""]
  set best ""
  set best_distance -1
  set best_enable ""
  set enable_distance -1
  foreach start $start_insts {
    if {![regexp {^SDFH} [[$start getMaster] getName]]} {
      continue
    }
    set gap [distance [location $start] [location $inst]]
    if {$enable_distance < 0 || $gap < $enable_distance} {
      set best_enable [[$start findITerm SE] getNet]
      set enable_distance $gap
    }
    set clock [[$start findITerm CLK] getNet]
    if {[string first "$module." [plain_name $start]] == 0 && [regexp {^clknet_leaf_\d+_clk$} [$clock getName]] \
      && ($best_distance < 0 || $gap < $best_distance)} {
      set best $clock
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "no clk leaf serves module $module"
  }
  attach $inst CLK $best
  attach $inst SE $best_enable
}

# Scan chains
# Each new flop goes into the chain link between two clk flops where it adds the least wire, one flop after
# the other. The link's scan input net, which may pass a hold buffer, then feeds the new flop, and the new
# flop's QN feeds the next flop's scan input.
set chain_file $::env(START_CHAINS)
set channel [open $chain_file]
set chain_lines [split [string trim [read $channel]] "\n"]
close $channel
set chains {}
set chain_headers {}
foreach line $chain_lines {
  if {[string match "#*" $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) flops (\d+)$} $line -> chain scan_in scan_out count]} {
    dict set chain_headers $chain [list $scan_in $scan_out]
    dict set chains $chain {}
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+) (.*)$} $line -> chain position name kind]} {
    error "unread line in $chain_file: $line"
  }
  dict lappend chains $chain [list $name $kind]
}

proc on_clk_leaf {inst} {
  return [regexp {^clknet_leaf_\d+_clk$} [[[$inst findITerm CLK] getNet] getName]]
}

set longest_hop 0
dict for {name flop} $new_registers {
  set best {}
  set best_cost -1
  dict for {chain elements} $chains {
    for {set index 0} {$index < [llength $elements] - 1} {incr index} {
      lassign [lindex $elements $index] a_name a_kind
      lassign [lindex $elements [expr {$index + 1}]] b_name b_kind
      if {$a_kind ne "flop" || $b_kind ne "flop"} {
        continue
      }
      set a [$block findInst [db_name $a_name]]
      set b [$block findInst [db_name $b_name]]
      if {![on_clk_leaf $a] || ![on_clk_leaf $b]} {
        continue
      }
      set cost [expr {[distance [location $a] [location $flop]] + [distance [location $flop] [location $b]] \
        - [distance [location $a] [location $b]]}]
      if {$best_cost < 0 || $cost < $best_cost} {
        set best [list $chain $index $a $b]
        set best_cost $cost
      }
    }
  }
  lassign $best chain index a b
  set link [[$b findITerm SI] getNet]
  [$b findITerm SI] disconnect
  dict set touched_nets [$link getName] $link
  attach $flop SI $link
  attach $b SI [[$flop findITerm QN] getNet]
  set elements [dict get $chains $chain]
  dict set chains $chain [linsert $elements [expr {$index + 1}] [list $name flop]]
  set longest_hop [expr {max($longest_hop, [distance [location $a] [location $flop]], \
    [distance [location $flop] [location $b]])}]
}
note [format "scan: %d flops stitched, longest new link %.1f um (Manhattan)" [dict size $new_registers] \
  [microns $longest_hop]]

set channel [open $build_dir/scan_chains.txt w]
puts $channel "# chain position instance kind (flop, or lockup and why); SDFH flops pass their state inverted"
dict for {chain elements} $chains {
  set count [llength [lsearch -all -index 1 -exact $elements flop]]
  lassign [dict get $chain_headers $chain] scan_in scan_out
  puts $channel "chain $chain $scan_in $scan_out flops $count"
  note "chain $chain: $count flops"
  set position 0
  foreach element $elements {
    lassign $element name kind
    puts $channel "$chain $position $name $kind"
    incr position
  }
}
close $channel

# Routes of the changed nets
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched_nets [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
note "nets touched: [dict size $touched_nets], of which [set rerouted] lost their wires"
global_route -end_incremental -allow_congestion
global_connect
check_supplies

# Detailed routing starts only with no more overflow than the released global route left (route-top-8).
proc overflow_markers {file} {
  set channel [open $file]
  set count [regexp -all {violation type:} [read $channel]]
  close $channel
  return $count
}
set released_overflow [overflow_markers [file join [file dirname $::env(START_DB)] 8_route_global_congestion.rpt]]
set overflow [overflow_markers $build_dir/eco1_congestion.rpt]
note "global route overflow: $overflow gcell edges, $released_overflow in the released layout"
if {$overflow > $released_overflow} {
  error "the ECO's global route overflows on $overflow gcell edges, more than the released $released_overflow"
}

save_checkpoint 8_route_global
