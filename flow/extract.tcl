# Parasitics of a routed checkpoint as sign-off extracts them, run in OpenROAD on the checkpoint's DEF

source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_def $::env(EXTRACT_DEF)

# Via resistance from the platform's RC settings, which give it in kilohms
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] "\n"] {
  if {[regexp {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $channel

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
