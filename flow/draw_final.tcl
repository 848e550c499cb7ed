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
# wires, and at a metal level the spares that its patch took in red (group 0).
# Highlights exist only in the GUI, so the picture is saved from a session of it.
set taken {}
set patch_report $build_dir/reports/metal_patch.txt
if {[file exists $patch_report]} {
  set stream [open $patch_report]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(spare_\d+_\w+)\s} $line -> name]} {
      lappend taken $name
    }
  }
  close $stream
}
gui::show [list apply {{options path taken} {
  puts "draw: [select -type Inst -name spare_* -highlight 1] spare cells marked"
  foreach name $taken {
    select -type Inst -name $name -highlight 0
  }
  puts "draw: [llength $taken] spares taken by the patch marked"
  save_image -width 640 {*}$options $path
}} $options $build_dir/final.png $taken] false
