# Global and detailed routing of gmc, with timing repair on the global routes.
# Environment: as flow/settings.tcl. Reads $BUILD/cts.odb, writes route.odb
# and route.def, and reports under $BUILD/reports.

source [file join [file dirname [info script]] settings.tcl]

# The port budgets count from the tree's mean clock arrival.
set ::clock_tree_built 1
open_stage cts
set_wire_rc -clock -layer M5
add_shift_mode
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]
set reports $build_dir/reports

# Routing capacity
set_routing_capacity

# Global routing
global_route -guide_file $reports/route.guide \
  -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
puts "route: global, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "route: global, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair on the global routes
# Hold is left to the timing ECO on extracted wires. At the ends that matter the
# global routes' estimate is within about 2 ps of the extraction, so a repair
# here adds nothing that the ECO would not do.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5

# Area and power on paths with slack
# Cells on paths with slack to spare are sized down or moved to a higher
# threshold, keeping 15 ps of setup slack in hand for the extracted wires.
repair_timing -recover_power 100 -setup_margin 15
report_design_area
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
puts "route: repaired, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "route: repaired, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_checks -path_delay max -group_path_count 20 -format end > $reports/route_global_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/route_global_hold_ends.rpt

# Detailed routing
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

report_wire_length -summary
set trunk {}
foreach net [$block getNets] {
  if {[string match pix_clk* [$net getName]] && ![string match *clknet* [$net getName]]} {
    lappend trunk [$net getName]
  }
}
report_wire_length -net $trunk -verbose -file $reports/route_trunk.rpt
report_design_area
save_stage route
