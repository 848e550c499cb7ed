# Functional ECO on the final database of a released level.
# Environment: as flow/settings.tcl, with BASE_DB (the base's final.odb), ECO_PATCH
# (from scripts/eco_patch.py) and ECO_STEP, one of:
#   route    patch, placement of the new cells and incremental routing: eco_route.odb
#   extract  parasitics of eco_route.odb at CORNER: eco_route_CORNER.spef
#   repair   timing repair on those parasitics and incremental routing: balance.odb
# The extraction has a session of its own, because it would drop the router's
# patches from a database that is saved after it.

source [file join [file dirname [info script]] settings.tcl]

# The base holds RVT cells from its stage balance, and the patch may add SLVT ones.
foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
set step [env_or ECO_STEP route]
set reports $build_dir/reports
set state_file $reports/eco_base_state.txt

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

proc is_filler {inst} {
  return [regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]
}

# Nets of the given cells, and of the given nets, lose their wires
proc destroy_wires {nets} {
  set count 0
  foreach net [lsort -unique $nets] {
    if {[catch {$net getName}] || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Legalization of the cells that are new or resized, every other cell locked
proc legalize_new {block before} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

proc cell_state {block} {
  set state {}
  foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
      continue
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc changed_nets {block before} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    lappend changed {*}[instance_nets $inst]
  }
  return $changed
}

if {$step eq "route"} {
  read_libraries
  read_db [env_or BASE_DB ""]
  read_sdc $sdc_file
  set_wire_values
  set block [ord::get_db_block]

  # Fill out, base as it stands
  remove_fillers
  set before [cell_state $block]
  set stream [open $state_file w]
  dict for {name entry} $before {
    puts $stream [list cell $name {*}$entry]
  }
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      puts $stream [list net [$net getName] [wire_summary $net]]
    }
  }
  close $stream

  # Patch
  global_route -start_incremental
  source [env_or ECO_PATCH ""]
  set stream [open $reports/eco_patch_cells.txt w]
  foreach inst $eco_added {
    puts $stream [list added [$inst getName] [[$inst getMaster] getName]]
  }
  foreach name $eco_removed {
    puts $stream [list removed $name]
  }
  close $stream

  # New cells in free sites near their targets
  legalize_new $block $before

  set touched $eco_touched
  foreach inst $eco_added {
    lappend touched {*}[instance_nets $inst]
  }
  lappend touched {*}[changed_nets $block $before]
  puts "eco: [destroy_wires $touched] nets of the patch lose their wires"
  global_route -end_incremental -congestion_report_file $reports/eco_route_congestion.rpt
  detailed_route -output_drc $reports/eco_route_drc.rpt -verbose 1
  global_connect
  write_db $build_dir/eco_route.odb
  exit
}

if {$step eq "extract"} {
  set corner [env_or CORNER slow]
  define_corners $corner
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
  read_db $build_dir/eco_route.odb
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_route_$corner.spef
  read_spef $build_dir/eco_route_$corner.spef
  puts "eco: routed patch $corner setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"
  exit
}

if {$step ne "repair"} {
  error "eco: ECO_STEP must be route, extract or repair, not $step"
}

# Repair on extracted wires, both modes at both corners
set ::clock_tree_built 1
read_libraries
read_db $build_dir/eco_route.odb
read_sdc $sdc_file
set_wire_values
add_shift_mode
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco_route_$corner.spef
  read_spef -corner shift_$corner $build_dir/eco_route_$corner.spef
}
puts "eco: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: before repair, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_patch_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_patch_hold_before.rpt

set before [cell_state $block]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
legalize_new $block $before
puts "eco: [destroy_wires [changed_nets $block $before]] nets of the repair lose their wires"
global_route -end_incremental -congestion_report_file $reports/eco_repair_congestion.rpt
detailed_route -output_drc $reports/eco_repair_drc.rpt -verbose 1
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
save_stage balance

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
set added 0
set resized 0
set moved 0
set seen {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    continue
  }
  set name [$inst getName]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
  }
  if {$location ne [$inst getLocation]} {
    incr moved
  }
}
set removed 0
dict for {name entry} $base_cells {
  if {![dict exists $seen $name]} {
    incr removed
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
puts "eco: cells added $added, removed $removed, resized $resized, moved $moved against the base"
puts "eco: nets routed again $rerouted of the base's, and $new_nets new nets"
