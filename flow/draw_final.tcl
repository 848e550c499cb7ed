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

# Spare cells in yellow (highlight group 1), which stands out best from the
# wires. Highlights exist only in the GUI, so the picture is saved from a
# session of it.
gui::show [list apply {{options path} {
  puts "draw: [select -type Inst -name spare_* -highlight 1] spare cells marked"
  save_image -width 640 {*}$options $path
}} $options $build_dir/final.png] false
