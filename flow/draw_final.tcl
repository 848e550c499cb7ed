# Picture of the routed gmc for the README, for OpenROAD with QT_QPA_PLATFORM=offscreen.
# Environment: as flow/settings.tcl. Reads $BUILD/final.def, writes $BUILD/final.png.

source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_def $build_dir/final.def

# Signal and clock wires over the cells, without the supply mesh
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width 640 {*}$options $build_dir/final.png
