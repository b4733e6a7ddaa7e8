# Read-back of a level's hand-off netlist, SPEF and SDC, and of the Liberty views, by the timer

set design $::env(DESIGN)
set handoff_dir $::env(HANDOFF_DIR)
set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set view [dict get {SS slow TT typical FF fast} $corner]
set label "readback timing $design $mode $corner"

proc fail {text} {
  puts "$::label: FAIL, $text"
  exit 1
}

# Libraries of the corner
set libs [lsort [glob -nocomplain $lib_dir/asap7sc7p5t_*_${corner}_nldm_*.lib]]
if {![llength $libs]} {
  fail "no $corner cell libraries in $lib_dir"
}
if {$design eq "hj_engine"} {
  lappend libs {*}[lmap macro {fakeregfile_128x64 fakeregfile_64x64} {file join $platform_dir lib NLDM $macro.lib}]
  lappend libs [file join $::env(PARTITION_VIEWS) hj_partition_$view.lib]
} else {
  lappend libs {*}[lmap macro {fakeram_256x128 fakeram_256x64} {file join $platform_dir lib NLDM $macro.lib}]
}
foreach file $libs {
  if {![file exists $file]} {
    fail "$file not found"
  }
  read_liberty $file
}

# The level's own view is only read here. The netlist is what gets timed.
set own_view $handoff_dir/${design}_$view.lib
read_liberty $own_view
if {[get_lib_cells -quiet ${design}_$view/$design] eq ""} {
  fail "[file tail $own_view] holds no cell $design"
}

read_verilog $handoff_dir/$design.v
link_design $design
if {$design eq "hj_engine"} {
  set partitions [get_cells -quiet -filter "ref_name == hj_partition" u_part*]
  if {[llength $partitions] != 4} {
    fail "the partitions are not linked to the hand-off Liberty"
  }
}

read_spef $handoff_dir/${design}_$view.spef
read_sdc $handoff_dir/${design}_$mode.sdc

# Every net with a driver and a load needs its parasitics. Outputs left open (the full adders' carry outputs,
# the partitions' rsp_seq) have no net to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts $annotation
  fail "no parasitic annotation report"
}
set unannotated {}
set open_outputs 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ unannotated} $name]} {
    continue
  }
  if {[string match "Found *" $name]} {
    break
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    fail "unannotated driver $name not found"
  }
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads eq ""} {
    incr open_outputs
  } else {
    lappend unannotated $name
  }
}

set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
report_checks -path_delay max -group_path_count 2 -format end
report_checks -path_delay min -group_path_count 2 -format end

if {$unannotated ne ""} {
  puts [join [lrange $unannotated 0 20] "\n"]
  fail "[llength $unannotated] drivers with loads but no parasitics"
}
puts [format "%s: pass, read without error, setup %.1f ps, hold %.1f ps, every driver with a load annotated, %d open outputs" \
  $label $setup $hold $open_outputs]
