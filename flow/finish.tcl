source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 10_eco
write_def $build_dir/final.def
file copy -force $build_dir/10_eco.v $build_dir/final.v

# GDS from the final DEF
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
set layouts {}
set blocks {}
foreach vt {R L SL} {
  lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macro_masters {
  lappend lefs $platform_dir/lef/$macro.lef
}
foreach lef $block_lefs {
  lappend lefs $lef
  set block_gds [file join [file dirname [file dirname $lef]] final.gds]
  if {![file exists $block_gds]} {
    error "no layout of the block [file rootname [file tail $lef]]: $block_gds"
  }
  lappend blocks $block_gds
}
# The platform's memories are abstracts with no layout.
exec klayout -zz -r [file join $flow_dir gds.py] -rd routed_def=$build_dir/final.def -rd out=$build_dir/final.gds \
  -rd top=$design -rd lyt=$platform_dir/KLayout/asap7.lyt -rd lefs=[join $lefs " "] -rd gds=[join $layouts " "] \
  -rd blocks=[join $blocks " "] \
  -rd allow_empty=fake.* >@ stdout 2>@ stderr
