# Layout picture of a stage's DEF, for OpenROAD with QT_QPA_PLATFORM=offscreen.
# Environment: as flow/settings.tcl, and STAGE (default place).
# Writes $BUILD/$STAGE.png.

source [file join [file dirname [info script]] settings.tcl]

set stage [env_or STAGE place]
read_lefs
read_def $build_dir/$stage.def

# Cells, macros and pins over the M8 and M9 straps
set hidden {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7} {
  lappend hidden -display_option [list $control false]
}
save_image -width 1600 {*}$hidden $build_dir/$stage.png
