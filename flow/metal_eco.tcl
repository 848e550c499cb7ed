# Metal-only ECO on the final database of a base build.
# Environment: as flow/settings.tcl, with BASE_DB (the base's final.odb), METAL_PATCH
# (from scripts/metal_patch.py) and METAL_STEP, one of:
#   route    patch and incremental routing of the touched nets: metal_route.odb
#   extract  parasitics of metal_route.odb at CORNER: metal_route_CORNER.spef
#   final    timing of both modes at both corners against the base, the comparison
#            of cells and wires with the base, and the final database and views
# The extraction has a session of its own, as in the functional ECO flow.

source [file join [file dirname [info script]] settings.tcl]

foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
set step [env_or METAL_STEP route]
set reports $build_dir/reports
set state_file $reports/metal_base_state.txt

proc wire_summary {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return "-"
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return "[$wire length] [$wire count]"
  }
  return "[$wire length] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

if {$step eq "route"} {
  read_libraries
  read_db [env_or BASE_DB ""]
  read_sdc $sdc_file
  set_wire_values
  set block [ord::get_db_block]

  # Base as it stands, fill included
  set stream [open $state_file w]
  foreach inst [$block getInsts] {
    puts $stream [list cell [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream [list net [$net getName] [wire_summary $net]]
    }
  }
  close $stream

  # Patch: pins move between nets, and the touched nets lose their wires
  global_route -start_incremental
  source [env_or METAL_PATCH ""]
  set destroyed 0
  foreach net $metal_touched {
    if {[catch {$net getName}] || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "metal: $destroyed nets of the patch lose their wires"
  global_route -end_incremental -congestion_report_file $reports/metal_route_congestion.rpt
  detailed_route -output_drc $reports/metal_route_drc.rpt -verbose 1
  check_antennas -report_file $reports/metal_antennas.rpt
  global_connect
  write_db $build_dir/metal_route.odb
  exit
}

if {$step eq "extract"} {
  set corner [env_or CORNER slow]
  define_corners $corner
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_db $build_dir/metal_route.odb
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/metal_route_$corner.spef
  exit
}

if {$step ne "final"} {
  error "metal: METAL_STEP must be route, extract or final, not $step"
}

# Timing of both modes at both corners on the extracted wires
set ::clock_tree_built 1
read_libraries
read_db $build_dir/metal_route.odb
read_sdc $sdc_file
set_wire_values
add_shift_mode
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/metal_route_$corner.spef
  read_spef -corner shift_$corner $build_dir/metal_route_$corner.spef
}
puts "metal: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "metal: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end > $reports/metal_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/metal_hold_ends.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} > $reports/metal_setup_paths.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} > $reports/metal_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/metal_electrical.rpt

# A miss here would need a spare buffer or another route, and the stage stops rather
# than hand over a layout that misses.
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup < 0 || $hold < 0} {
  error "metal: the patched layout misses timing (setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps)"
}

# Cells and wires against the base
set base_cells {}
set base_wires {}
set stream [open $state_file]
while {[gets $stream line] >= 0} {
  if {[lindex $line 0] eq "cell"} {
    dict set base_cells [lindex $line 1] [lrange $line 2 end]
  } else {
    dict set base_wires [lindex $line 1] [lindex $line 2]
  }
}
close $stream
set changes {added 0 removed 0 resized 0 moved 0}
set seen {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    dict incr changes added
    continue
  }
  lassign [dict get $base_cells $name] master location orient
  if {$master ne [[$inst getMaster] getName]} {
    dict incr changes resized
  }
  if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
    dict incr changes moved
  }
}
dict for {name entry} $base_cells {
  if {![dict exists $seen $name]} {
    dict incr changes removed
  }
}
set rerouted 0
set new_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $base_wires $name]} {
    incr new_nets
  } elseif {[dict get $base_wires $name] ne [wire_summary $net]} {
    incr rerouted
  }
}
puts "metal: cells added [dict get $changes added], removed [dict get $changes removed], resized [dict get $changes resized], moved [dict get $changes moved] against the base"
puts "metal: nets routed again $rerouted of the base's, and $new_nets new or renamed nets"
dict for {kind count} $changes {
  if {$count > 0} {
    error "metal: the patch $kind $count cells, and a metal-only ECO may change wires alone"
  }
}

# Final database and netlist, fill as the base had it
save_stage final
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
foreach port {pix_clk reg_clk} {
  [$block findBTerm $port] setSigType CLOCK
}
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
report_design_area
