# Holds a level's constraints in one mode: no unmatched name, no unconstrained path

set design $::env(DESIGN)
set mode $::env(SIGNOFF_MODE)
set lib_dir $::env(LIB_DIR)
set platform_dir $::env(PLATFORM_DIR)
set block_libs [expr {[info exists ::env(BLOCK_LIBS)] ? $::env(BLOCK_LIBS) : ""}]

# Slow corner
foreach file [lsort [glob $lib_dir/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty $file
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $platform_dir/lib/NLDM/$macro.lib
}
foreach file $block_libs {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design $design

# Any warning while reading is a name that matched nothing or a command that failed.
sta::redirect_string_begin
set failed [catch {read_sdc constraints/$design.sdc} error]
set text [sta::redirect_string_end]
set warnings [lsearch -all -inline -regexp [split $text "\n"] {^(Warning|Error)}]
if {$failed} {
  lappend warnings "Error: $error"
}

sta::redirect_string_begin
check_setup -verbose
set setup [sta::redirect_string_end]

# Before the chains are stitched the scan outputs are constants, or come from a hardened block's view without
# arcs, so UNSTITCHED=1 lets them stand as unconstrained endpoints.
set unstitched [expr {[info exists ::env(UNSTITCHED)] && $::env(UNSTITCHED)}]
set faults {}
set endpoints {}
set excused 0
set items [dict create]
set heading ""
foreach line [split $setup "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {![string match "  *" $line]} {
    set heading $line
    dict set items $heading 0
    continue
  }
  dict incr items $heading
  set item [string trim $line]
  if {![string match "*unconstrained endpoints*" $heading]} {
    lappend faults "$heading $item"
  } elseif {$unstitched && [string match "scan_out*" $item]} {
    incr excused
  } else {
    lappend endpoints $item
  }
}
dict for {heading count} $items {
  if {$count == 0} {
    lappend faults $heading
  }
}

foreach line [concat $warnings $faults] {
  puts $line
}
# A mode may leave endpoints untimed that another mode times (the streams stand still in shift), so they are
# written out for the caller to compare across modes.
set channel [open $::env(ENDPOINTS) w]
foreach endpoint [lsort $endpoints] {
  puts $channel $endpoint
}
close $channel
puts [format "%s %-8s setup %8.1f ps  hold %8.1f ps  SDC warnings %d  unconstrained %d  untimed endpoints %d  excused scan outputs %d" \
  $design $mode [worst_slack -max] [worst_slack -min] [llength $warnings] [llength $faults] [llength $endpoints] $excused]
if {[llength $warnings] || [llength $faults]} {
  exit 1
}
exit 0
