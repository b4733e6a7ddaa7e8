# Synthesis of one level (DESIGN) into BUILD_DIR

set design $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) func
}
set report_dir $build_dir/synth
file mkdir $report_dir

set_thread_count $threads

# Libraries
# The first library sets the time unit, so the cell libraries (ps) go ahead of the macros (ns).
foreach vt {RVT LVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach lib $block_libs {
  read_liberty $lib
}

# Cells
# SLVT is not read at all, so that the layout's repair keeps the whole SLVT allowance. Flops stay DFFHQNx1 or
# DFFLQNx1, whose scan twins SDFHx1 and SDFLx1 replace them after the floorplan; scan flops, latches and clock
# gates come only from the RTL's own instances and the scan steps.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQx4* DFFHQNx2* DFFHQNx3* DFFLQNx2* DFFLQNx3*}

# Registers keep their names and polarity for the equivalence and sign-off checks.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources
set sources {}
set json designs/$design.json
if {[file exists $json]} {
  set channel [open $json]
  set text [read $channel]
  close $channel
  if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $text -> listed]} {
    error "$json has no files list"
  }
  foreach {- file} [regexp -all -inline {"([^"]+)"} $listed] {
    lappend sources $file
  }
} else {
  set sources [lsort [glob rtl/*.sv]]
  set package rtl/hj_pkg.sv
  set sources [linsert [lsearch -all -inline -not -exact $sources $package] 0 $package]
}
# The top takes the partition from its view where BLOCK_LIBS gives one, else as a box without timing.
if {$design eq "hj_partition"} {
  read_rtl -top $design {*}$sources
} elseif {$block_libs ne ""} {
  read_rtl -top $design {*}[lsearch -all -inline -not -exact $sources rtl/hj_partition.sv]
} else {
  read_rtl -top $design -blackbox hj_partition {*}$sources
}

# Constraints
read_sdc -read_dir /opt/signoff constraints/$design.sdc

synthesize -stages $build_dir/synth_stages

# Results
write_netlist $build_dir/synth.v
report_results > $report_dir/results.txt
report_checks -path_count 5 > $report_dir/paths.txt
report_wns > $report_dir/wns.txt
report_cell_usage > $report_dir/cell_usage.txt

# Cell counts by kind and threshold voltage
set counts [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    set vt [dict get {SL SLVT L LVT R RVT} $tag]
  } else {
    set vt macro
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    set kind register
  } elseif {[regexp {^ICG} $master]} {
    set kind clock_gate
  } elseif {[regexp {^(BUF|HB|INV)} $master]} {
    set kind buffer
  } elseif {$vt eq "macro"} {
    set kind macro
  } else {
    set kind logic
  }
  dict incr counts "$kind $vt"
  dict incr counts "all $vt"
  dict incr counts "$kind all"
  dict incr counts "all all"
}
set channel [open $report_dir/cells.txt w]
puts $channel [format "%-12s %8s %8s %8s %8s %8s" $design all LVT RVT SLVT macro]
foreach kind {logic buffer register clock_gate macro all} {
  set row [list $kind]
  foreach vt {all LVT RVT SLVT macro} {
    lappend row [expr {[dict exists $counts "$kind $vt"] ? [dict get $counts "$kind $vt"] : 0}]
  }
  puts $channel [format "%-12s %8s %8s %8s %8s %8s" {*}$row]
}
close $channel
