# Layout settings for gmc, sourced by every stage.
# Environment: BUILD (default build/gmc), NETLIST (default $BUILD/synth/gmc.v),
# SDC (default constraints/gmc_func.sdc), FLOW_HOME (the ASAP7 platform lives under it).

set flow_dir [file dirname [file normalize [info script]]]
set root_dir [file dirname $flow_dir]

proc env_or {name fallback} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $fallback
}

set build_dir [file normalize [env_or BUILD $root_dir/build/gmc]]
set netlist_file [file normalize [env_or NETLIST $build_dir/synth/gmc.v]]
set sdc_file [file normalize [env_or SDC $root_dir/constraints/gmc_func.sdc]]
set top_module [env_or TOP gmc]
file mkdir $build_dir $build_dir/reports

set_thread_count 4

# Platform
set platform_dir [env_or FLOW_HOME /opt/orfs/flow]/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_masters {fakeram_256x128 fakeram_256x64}
set site_name asap7sc7p5t
set row_height 0.270
set site_width 0.054

# Threshold flavors: LVT is the primary one (flops, taps, ties); any other
# flavor that the netlist uses is read as well.
set vt_tags {L}
if {[file exists $netlist_file]} {
  set stream [open $netlist_file]
  set text [read $stream]
  close $stream
  foreach tag {SL R} {
    if {[regexp "_ASAP7_75t_${tag}\\M" $text]} {
      lappend vt_tags $tag
    }
  }
  unset text
}
set vt_names {L LVT SL SLVT R RVT}

# Corners: slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C.
# The macros ship one typical view, which stands in at both corners.
set corner_codes {slow SS fast FF}
proc corner_libraries {corner} {
  set code [dict get $::corner_codes $corner]
  set files {}
  foreach tag $::vt_tags {
    set vt [dict get $::vt_names $tag]
    lappend files $::lib_dir/asap7sc7p5t_AO_${vt}_${code}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${code}_nldm_220122.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_OA_${vt}_${code}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${code}_nldm_211120.lib.gz
    lappend files $::lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  foreach macro $::macro_masters {
    lappend files $::lib_dir/$macro.lib
  }
  return $files
}

# Cells
set tap_master TAPCELL_ASAP7_75t_L
set scan_master SDFHx1_ASAP7_75t_L
set lockup_master DLLx1_ASAP7_75t_L
set scan_buffer_master BUFx2_ASAP7_75t_L
set port_buffer_master BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}

# Floorplan targets
set target_utilization 0.54
set aspect_ratio 1.6
# 2.16 um is eight rows and 45 M4 tracks, so both core edges stay on the row
# and M4 grids and every macro flush with them has its pins on track.
set core_margin 2.16
set macro_halo 2.16
set bank_channel 12.96

# Routing: signals and clocks on M2 to M7 (M1 holds cell pins only), supply on M8 and M9
set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer M4
set max_clock_layer M7
set pin_layer_west M4
set pin_layer_east M6
set pin_layer_north M5
set pin_layer_south M5

# Placement
set place_density 0.62
set scan_chain_count 8

# Libraries and views
proc read_lefs {} {
  read_lef $::tech_lef
  foreach tag [lsort -unique [concat $::vt_tags R]] {
    read_lef $::platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::macro_masters {
    read_lef $::platform_dir/lef/$macro.lef
  }
}

proc read_libraries {} {
  define_corners slow fast
  foreach corner {slow fast} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $corner $file
    }
  }
}

# Wire RC: the platform's figures, and M8 and M9 from the extraction rules
# because the platform gives them no resistance.
proc set_wire_values {} {
  source $::platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_clock_layer
  set_dont_use $::dont_use_cells
}

# Stage database in and out
# The stage balance step turns some cells into their RVT twins, so the
# databases from it on need the RVT timing views as well.
set rvt_stages {balance final}

proc open_stage {stage} {
  if {$stage in $::rvt_stages && "R" ni $::vt_tags} {
    lappend ::vt_tags R
  }
  read_libraries
  read_db $::build_dir/$stage.odb
  read_sdc $::sdc_file
  set_wire_values
}

# Shift mode beside the functional one
# The func constraints hold scan_en at 0, so the scan paths, and the paths
# between the two clocks that shift times in phase at 10 ns, get no hold
# repair under them. The shift constraints join them as a second mode with
# scenes of its own at both corners, so that every repair sees both modes and
# keeps setup in both. The first set_mode drops what was read before, so the
# func constraints are read again under their own name.
set shift_sdc_file $root_dir/constraints/gmc_shift.sdc

proc add_shift_mode {} {
  set_mode func
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
  set_mode shift
  foreach corner {slow fast} {
    define_scene shift_$corner -mode shift -liberty [corner_libraries $corner]
  }
  read_sdc $::shift_sdc_file
  set_propagated_clock [all_clocks]
  set_mode func
}

# Hold repair with a margin
# The margin is held as extra hold uncertainty, and the repair itself aims just
# under zero. At a margin of zero or more the router's repair also pads ends
# that already meet it (on gmc about 850 buffers at global route and 750 in the
# timing ECO, where almost no end was short of the margin). The uncertainty is
# the constraints' figure for both clocks in both modes.
set hold_uncertainty 8.0

proc repair_hold {margin} {
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold [expr {$::hold_uncertainty + $margin}] [all_clocks]
  }
  repair_timing -hold -hold_margin -0.1
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold $::hold_uncertainty [all_clocks]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

# Routing capacity
# M2 and M3 carry the cell pin access and the followpin vias, so they give up
# the most. The upper layers keep most of their tracks for the long nets that
# cross the macro columns. The placement's trial route and the router both
# use these figures.
proc set_routing_capacity {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set_global_routing_layer_adjustment M2 0.35
  set_global_routing_layer_adjustment M3 0.30
  set_global_routing_layer_adjustment M4-M5 0.20
  set_global_routing_layer_adjustment M6-M7 0.10

  # Macro pin channels
  # A macro has all its pins on one edge on M4 (the west edge, or the east one
  # when it is mirrored). The 4 um strip in front of that edge loses half of its
  # M2 and M4 capacity, so that through routes keep out of the way of the pin
  # escapes. Its M3 keeps the layer's figure: those tracks run along the edge
  # and carry the nets that spread out from the pins, and halving them left
  # most of gmc3's overflow in the strip before the line buffers.
  set pin_strip [expr {round(4.0 * $dbu)}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set x0 [$box xMax]
      set x1 [expr {[$box xMax] + $pin_strip}]
    } else {
      set x0 [expr {[$box xMin] - $pin_strip}]
      set x1 [$box xMin]
    }
    set region [list [expr {double($x0) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    foreach layer {M2 M4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 0.5
    }
  }
}
