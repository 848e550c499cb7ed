# Reference netlist of a functional ECO: the base's reference netlist with the patch applied.
# Environment: as flow/settings.tcl, with BASE_NETLIST (the base's copies.v) and
# ECO_PATCH (from scripts/eco_patch.py). Writes $BUILD/copies.v.

source [file join [file dirname [info script]] settings.tcl]

# The base's later stages hold RVT cells, and the patch may name any flavour.
foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
read_lefs
read_libraries
read_verilog [env_or BASE_NETLIST ""]
link_design $top_module

source [env_or ECO_PATCH ""]

write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/copies.v
