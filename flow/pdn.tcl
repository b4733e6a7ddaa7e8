source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 1_floorplan

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
if {$pdn_pin_layers ne ""} {
  define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
} else {
  define_pdn_grid -name core -voltage_domains CORE
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
foreach {layer strap} $pdn_straps {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M5}
foreach {lower upper cut_pitch} $pdn_connects {
  if {$cut_pitch eq ""} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# Macros take the grid on their M4 pins
define_pdn_grid -name memories -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid memories -layers {M4 M5}

# Partitions bring their supply up on M6, where the top's M7 straps cross it.
if {$design eq "hj_engine"} {
  define_pdn_grid -name partitions -macro -cells hj_partition -voltage_domains CORE -halo $macro_halo -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
}

pdngen
global_connect

check_supplies

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

save_checkpoint 2_pdn
