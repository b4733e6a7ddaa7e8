# Draws a DEF of the layout into a PNG
source [file join [file dirname [info script]] setup.tcl]

read_physical_libraries
read_def $::env(PICTURE_DEF)

save_image -resolution $::env(PICTURE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
