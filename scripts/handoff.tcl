# Hand-off views of one level from its final database, one step a session

source [file join [file dirname [file dirname [file normalize [info script]]]] flow setup.tcl]

set step $::env(HANDOFF_STEP)
set handoff_dir [file normalize $::env(HANDOFF_DIR)]
file mkdir $handoff_dir
set view_names {SS slow TT typical FF fast}

# The top is timed with the partition's own hand-off views, not the layout's.
if {$design eq "hj_engine"} {
  set partition_views [file join [file dirname $handoff_dir] hj_partition]
  if {[info exists ::env(PARTITION_VIEWS)] && $::env(PARTITION_VIEWS) ne ""} {
    set partition_views [file normalize $::env(PARTITION_VIEWS)]
  }
  set block_libs {}
  foreach {corner view} $view_names {
    set lib $partition_views/hj_partition_$view.lib
    if {![file exists $lib]} {
      error "no hand-off Liberty of the partition: $lib"
    }
    dict set block_libs $corner [list $lib]
  }
}

proc view_file {view suffix} {
  return $::handoff_dir/${::design}_$view.$suffix
}

# Parasitics of the final layout as the sign-off extracts them: OpenRCX on the DEF, with the kit's rules and
# via resistances (flow/extract.tcl). Like the sign-off's, it extracts a layout with shorts or opens all the
# same.
# The writer dates the header, so the date is emptied to give one layout the same bytes in every build.
proc extract_for_signoff {spef} {
  exec env EXTRACT_DEF=$::build_dir/10_eco.def EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit [file join $::repo_dir flow extract.tcl] > [file rootname $spef]_extract.log
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {![regsub -line {^\*DATE ".*"$} $text {*DATE ""} text]} {
    error "no *DATE line in $spef"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
}

# Rectangles of the outline, {x1 y1 x2 y2} in um, in bands between its corners' y values
proc outline_rectangles {} {
  set points [outline_points]
  set ys [lsort -real -unique [lmap point $points {microns [lindex $point 1]}]]
  set xs [lsort -real -unique [lmap point $points {microns [lindex $point 0]}]]
  set rectangles {}
  for {set j 1} {$j < [llength $ys]} {incr j} {
    set y1 [lindex $ys [expr {$j - 1}]]
    set y2 [lindex $ys $j]
    set start {}
    for {set i 1} {$i < [llength $xs]} {incr i} {
      set x1 [lindex $xs [expr {$i - 1}]]
      set x2 [lindex $xs $i]
      set inside [inside_outline [dbu [expr {($x1 + $x2) / 2}]] [dbu [expr {($y1 + $y2) / 2}]]]
      if {$inside && $start eq ""} {
        set start $x1
      }
      if {!$inside && $start ne ""} {
        lappend rectangles [list $start $y1 $x1 $y2]
        set start {}
      }
    }
    if {$start ne ""} {
      lappend rectangles [list $start $y1 [lindex $xs end] $y2]
    }
  }
  return $rectangles
}

# The abstract blocks each layer over the outline's bounding box. Where the outline is an L, the notch
# belongs to the neighbouring engine, so each such box is replaced by the outline's rectangles.
proc fit_obstructions_to_outline {lef} {
  set rectangles [outline_rectangles]
  if {[llength $rectangles] < 2} {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set box [format "%g %g %g %g" [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
  set channel [open $lef]
  set lines [split [read $channel] "\n"]
  close $channel
  set fitted {}
  set in_obstructions 0
  set replaced 0
  foreach line $lines {
    if {[string trim $line] eq "OBS"} {
      set in_obstructions 1
    } elseif {$in_obstructions && [string trim $line] eq "END"} {
      set in_obstructions 0
    }
    if {$in_obstructions && [regexp {^(\s*)RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} $line -> indent x1 y1 x2 y2]
        && [format "%g %g %g %g" $x1 $y1 $x2 $y2] eq $box} {
      foreach rectangle $rectangles {
        lappend fitted [format "%sRECT %g %g %g %g ;" $indent {*}$rectangle]
      }
      incr replaced
    } else {
      lappend fitted $line
    }
  }
  if {$replaced == 0} {
    error "no obstruction over the bounding box found in $lef"
  }
  set channel [open $lef w]
  puts -nonewline $channel [join $fitted "\n"]
  close $channel
  puts "LEF: $replaced obstructions fitted to the outline's [llength $rectangles] rectangles"
}

switch -- $step {
  corner {
    # SPEF and Liberty of one corner. With several corners loaded every view would get the slow
    # clock-to-output.
    set corner $::env(CORNER)
    if {![dict exists $view_names $corner]} {
      error "CORNER is $corner, not one of [dict keys $view_names]"
    }
    set view [dict get $view_names $corner]

    load_checkpoint 10_eco
    read_timing_libraries $corner
    extract_for_signoff [view_file $view spef]
    read_spef [view_file $view spef]

    # The driving cell of the clock port would be counted into every arc of the view, so the ports get none.
    set ::env(SIGNOFF_MODE) func
    set ::env(PORT_DRIVERS) 0
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]

    write_timing_model -library_name ${design}_$view [view_file $view lib]
    if {$corner eq "SS"} {
      write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef
      fit_obstructions_to_outline $handoff_dir/$design.lef
    }
  }

  mode {
    # Constraints of one mode as the sign-off reads them, port drivers included, with the port budgets
    # counted from the clock tree of the slow corner.
    load_checkpoint 10_eco
    read_timing_libraries SS
    read_spef [view_file slow spef]
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_sdc [view_file $mode sdc]
  }

  readback {
    # The router reads the database, the LEF and the three Liberty views back, and each must describe the
    # same block.
    set faults {}
    read_db $handoff_dir/$design.odb
    set block [ord::get_db_block]
    if {[$block getName] ne $design} {
      lappend faults "the database holds [$block getName], not $design"
    }
    set die [$block getDieArea]
    set ports [llength [$block getBTerms]]
    set signal_ports 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
      }
    }
    puts [format "database: %s, %d instances, %d ports, die %.3f x %.3f um" [$block getName] \
      [llength [$block getInsts]] $ports [microns [$die dx]] [microns [$die dy]]]

    read_lef $handoff_dir/$design.lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
      lappend faults "the LEF has no macro $design"
    } else {
      set width [microns [$master getWidth]]
      set height [microns [$master getHeight]]
      set pins [llength [$master getMTerms]]
      puts [format "LEF: macro %s, %.3f x %.3f um, %d pins" $design $width $height $pins]
      if {abs($width - [microns [$die dx]]) > 1e-3 || abs($height - [microns [$die dy]]) > 1e-3} {
        lappend faults "the LEF's size differs from the database's die"
      }
      if {$pins != $ports} {
        lappend faults "the LEF has $pins pins and the database $ports ports"
      }
      # No obstruction may reach into a notch of the outline.
      set outside 0
      foreach box [$master getObstructions] {
        foreach x [list [expr {[$box xMin] + 1}] [expr {[$box xMax] - 1}]] {
          foreach y [list [expr {[$box yMin] + 1}] [expr {[$box yMax] - 1}]] {
            if {![inside_outline $x $y]} {
              incr outside
            }
          }
        }
      }
      if {$outside} {
        lappend faults "obstructions of the LEF reach out of the outline"
      }
    }

    foreach {corner view} $view_names {
      set file [view_file $view lib]
      read_liberty $file
      set cell [get_lib_cells -quiet ${design}_$view/$design]
      if {$cell eq ""} {
        lappend faults "[file tail $file] has no cell $design"
        continue
      }
      set lib_ports [llength [get_lib_pins -quiet ${design}_$view/$design/*]]
      puts "Liberty: [file tail $file], cell $design, $lib_ports pins"
      if {$lib_ports != $signal_ports} {
        lappend faults "[file tail $file] has $lib_ports pins and the database $signal_ports signal ports"
      }
    }

    if {$faults ne ""} {
      puts [join $faults "\n"]
      puts "readback router $design: FAIL ([llength $faults] faults)"
      exit 1
    }
    puts "readback router $design: pass (database, LEF and three Liberty views)"
  }

  default {
    error "HANDOFF_STEP is $step, not one of corner, mode, readback"
  }
}
