source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 2_pdn
read_timing_libraries SS
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]

# Flops that set up the test run on their own clock and stay off the chains.
set excluded {}
foreach clock $scan_excluded_clocks {
  foreach cell [all_registers -clock $clock -cells] {
    dict set excluded [get_full_name $cell] 1
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]

# Scan inputs are tied low until the chains are stitched.
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_tie]
set tie_net [odb::dbNet_create $block scan_tie_lo]
[$tie findITerm L] connect $tie_net

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  # The database escapes brackets in names and the timer does not.
  if {[dict exists $excluded [string map {\\ ""} [$inst getName]]]} {
    incr kept
    continue
  }
  # swapMaster refuses a master with more pins (ODB-0045), so the flop is made anew under its own name.
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
global_connect
check_supplies
puts "scan swap: $swapped flops to SDFH, $kept left off the chains"

# No plain flop may remain but those left off on purpose
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQN} [[$inst getMaster] getName]] && ![dict exists $excluded [string map {\\ ""} [$inst getName]]]} {
    error "[$inst getName] is still a plain flop"
  }
}

save_checkpoint 3_scan_swap
