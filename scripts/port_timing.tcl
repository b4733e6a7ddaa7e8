# Slack at every port of hj_engine with zero budgets, flat or through the top's Liberty view, one corner a session

set view $::env(PORT_VIEW)
set corner $::env(CORNER)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set output $::env(OUTPUT)

set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {![llength $libs]} {
  error "no $corner cell libraries in $lib_dir"
}

switch -- $view {
  flat {
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
      lappend libs $platform_dir/lib/NLDM/$macro.lib
    }
    foreach file $libs {
      read_liberty $file
    }
    read_verilog $::env(PARTITION_NETLIST)
    read_verilog $::env(TOP_NETLIST)
    link_design hj_engine
    read_spef $::env(TOP_SPEF)
    foreach partition {u_part0 u_part1 u_part2 u_part3} {
      read_spef -path $partition $::env(PARTITION_SPEF)
    }
  }
  model {
    # A wrapper whose ports run straight to the view's pins, so that the view's arcs are timed as they stand
    # at the top's ports.
    foreach file $libs {
      read_liberty $file
    }
    read_liberty $::env(TOP_LIB)
    set cell [get_lib_cells -quiet */hj_engine]
    if {[llength $cell] != 1} {
      error "$::env(TOP_LIB) holds no cell hj_engine"
    }
    set library [get_name [get_property $cell library]]
    set buses {}
    set scalars {}
    foreach pin [get_lib_pins $library/hj_engine/*] {
      set name [get_name $pin]
      set direction [get_property $pin direction]
      if {[regexp {^(.+)\[(\d+)\]$} $name -> bus index]} {
        dict lappend buses $bus $index
        dict set directions $bus $direction
      } elseif {![$pin is_bus]} {
        lappend scalars $name
        dict set directions $name $direction
      }
    }
    set declarations {}
    set connections {}
    dict for {bus indices} $buses {
      set indices [lsort -integer $indices]
      lappend declarations "  [dict get $directions $bus] \[[lindex $indices end]:[lindex $indices 0]\] $bus;"
      lappend connections ".$bus\($bus\)"
    }
    foreach name $scalars {
      lappend declarations "  [dict get $directions $name] $name;"
      lappend connections ".$name\($name\)"
    }
    set names [concat [dict keys $buses] $scalars]
    set wrapper [file rootname $output]_wrapper.v
    set channel [open $wrapper w]
    puts $channel "module hj_engine_wrapper ([join $names {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  hj_engine u_engine ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design hj_engine_wrapper
  }
  default {
    error "PORT_VIEW is $view, not flat or model"
  }
}

# Constraints
# Both sides get the same: clocks at their ports, propagated, every port budget 0 against its clock's edge at the
# port, the loads and the 5% derates of the top's constraints, no driving cell and no uncertainty. With ideal
# clocks the timer would take the view's clock tree out of its arcs again. The view carries the derates inside
# its setup and hold arcs already, and takes them on its clock-to-output arcs from the cell derate, as any cell.
set_units -time ps -capacitance fF
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name tck -period 20000 [get_ports tck]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports {scan_mode scan_en scan_in*}]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
if {$view eq "flat"} {
  # BIST select off, held on the mode registers as the constraints hold it
  set_case_analysis 1 [get_pins {u_test.u_bist_ctrl.bist_mode$*/QN}]
  set_case_analysis 1 [get_pins {u_part*/u_bist.mode_q$*/QN}]
  foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}
set_load 4 [all_outputs]
set_load 8 [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]

set port_clocks {
  clk  {inputs {s_axis_tdata* s_axis_tuser s_axis_tvalid m_axis_tready rst_n por_n}
        outputs {s_axis_tready m_axis_tdata* m_axis_tlast m_axis_tvalid scan_out*}}
  pclk {inputs {paddr* psel penable pwrite pwdata* presetn} outputs {prdata* pready pslverr}}
  tck  {inputs {tms tdi trst_n} outputs {}}
}
dict for {clock ports} $port_clocks {
  set inputs [get_ports [dict get $ports inputs]]
  set_input_delay 0 -clock $clock $inputs
  if {[dict get $ports outputs] ne ""} {
    set_output_delay 0 -clock $clock [get_ports [dict get $ports outputs]]
  }
}
# tdo changes on the falling edge of tck.
set_output_delay 0 -clock tck -clock_fall [get_ports tdo]
# The resets are asynchronous, so no hold check applies from them, as in the top's constraints.
set_false_path -hold -from [get_ports {rst_n por_n presetn trst_n}]

# Slack of each port in ps, or "-" where no path reaches it (the timer's INF)
proc port_slack {port side} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq "" || [get_pins -quiet -of_objects $net] eq ""} {
    return -
  }
  set slack [get_property $port slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e9} {
    return -
  }
  return [format %.2f $slack]
}

set channel [open $output w]
puts $channel "# port setup_slack_ps hold_slack_ps ($view, $corner)"
set count 0
foreach port [lsort -dictionary -unique [lmap port [get_ports *] {get_full_name $port}]] {
  if {$port in {clk pclk tck}} {
    continue
  }
  set object [get_ports $port]
  puts $channel "$port [port_slack $object max] [port_slack $object min]"
  incr count
}
close $channel
puts "port timing $view $corner: $count ports written to $output"
