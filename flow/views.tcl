source [file join [file dirname [info script]] setup.tcl]

# One corner a session: with several loaded, every view gets the slow clock-to-output.
set corner $::env(CORNER)
set view_names {SS slow FF fast TT typical}
if {![dict exists $view_names $corner]} {
  error "CORNER is $corner, not one of [dict keys $view_names]"
}
set view_dir $build_dir/views
file mkdir $view_dir

load_checkpoint 10_eco
read_timing_libraries $corner

# The driving cell of the clock port would be counted into every arc of the view, so the ports get none.
set ::env(PORT_DRIVERS) 0
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/10_eco.spef

set view [dict get $view_names $corner]
write_timing_model -library_name ${design}_$view $view_dir/${design}_$view.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
