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

global_placement -timing_driven -density $place_density
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area

save_checkpoint 4_place_global 1
