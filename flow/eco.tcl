# Timing ECO on the routed gmc: repair on extracted wires, then reroute what changed.
# Environment: as flow/settings.tcl, and SPEF_SLOW and SPEF_FAST for the
# parasitics (sign-off's, or by default route_slow.spef and route_fast.spef
# from flow/finish.tcl). Reads $BUILD/route.odb, writes eco.odb and eco.def.

source [file join [file dirname [info script]] settings.tcl]

# The port budgets count from the tree's mean clock arrival.
set ::clock_tree_built 1
open_stage route
add_shift_mode

set block [ord::get_db_block]
set reports $build_dir/reports

# Parasitics per corner
# They come from a session of their own, because an extraction here would
# drop the router's patches from the database that is saved below.
foreach corner {slow fast} {
  set spef [env_or SPEF_[string toupper $corner] $build_dir/route_$corner.spef]
  read_spef -corner $corner $spef
  read_spef -corner shift_$corner $spef
}
puts "eco: before, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: before, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_before.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_before.rpt

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Repair
# Only cells that are new or resized may move in the legalization; the rest
# are locked for it.
global_route -start_incremental
repair_timing -setup -setup_margin 0
repair_hold 5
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

# Nets whose pins changed or moved lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
global_connect
save_stage eco

# Result on fresh extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco.spef
foreach scene {slow fast shift_slow shift_fast} {
  read_spef -corner $scene $build_dir/eco.spef
}
puts "eco: after, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "eco: after, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end > $reports/eco_setup_after.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/eco_hold_after.rpt
