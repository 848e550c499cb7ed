# Placement of gmc with scan stitching.
# Environment: as flow/settings.tcl. Reads $BUILD/pdn.odb, writes place.odb and
# place.def, and reports under $BUILD/reports.

source [file join [file dirname [info script]] settings.tcl]
open_stage pdn

set reports $build_dir/reports

# Global placement
# The router's capacity is set first, so that the trial route at the end of
# this stage judges the placement against it.
set_routing_capacity
global_placement -timing_driven -density $place_density

# Spare cells
source $flow_dir/spares.tcl

# Scan chains
source $flow_dir/scan_stitch.tcl
global_connect

# Port buffers
# Every port gets a buffer of its own beside its pin. buffer_ports leaves out
# inputs under case analysis, so scan_en and test_mode get theirs by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
set block [ord::get_db_block]
foreach port {scan_en test_mode} {
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set location [list [expr {double([$pin_box xCenter]) / [$block getDbUnitsPerMicron]}] \
    [expr {double([[$block getCoreArea] yMin]) / [$block getDbUnitsPerMicron]}]]
  insert_buffer -buffer_cell $port_buffer_master -net [[[$block findBTerm $port] getNet] getName] \
    -location $location -buffer_name ${port}_port_buf -net_name ${port}_port_net
}

# The setup repairs remove buffers on paths short of slack, and took the port
# buffers of cfg_we and cfg_addr[5] on gmc3, so each port's net and buffer are
# kept from every repair from here on.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || ![string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    continue
  }
  $net setDoNotTouch 1
  [[lindex $iterms 0] getInst] setDoNotTouch 1
}

# Buffering and legal places
# scan_en reaches every scan flop, so repair_design builds its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

# Reports
report_design_area
estimate_parasitics -placement
puts "place: worst setup slack [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -sort_by_slack -fields {slew cap fanout} > $reports/place_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
# The congestion estimate uses a command of the layout tool, so it comes from
# a hook of the tool notes.
if {[info exists ::env(PLACE_HOOK)]} {
  source $::env(PLACE_HOOK)
} else {
  puts "place: no congestion estimate, PLACE_HOOK is not set"
}

save_stage place
