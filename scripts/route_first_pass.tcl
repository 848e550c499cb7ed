# First pass of the router's global route on the clock-tree database, with the
# router's capacity and no extra rounds, for the congestion map.
# Environment: as flow/settings.tcl, and REPORT (the congestion report to write).

source [file join [file dirname [file dirname [file normalize [info script]]]] flow settings.tcl]

if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
  error "route_first_pass: REPORT is not set"
}

# As the routing stage opens it
set ::clock_tree_built 1
open_stage cts
set_wire_rc -clock -layer M5
add_shift_mode
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_routing_capacity

# The extra rounds are left out, so the report holds every gcell edge that is
# over its capacity when the normal passes end. The database is not saved.
file delete $::env(REPORT)
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(REPORT) -verbose
if {![file exists $::env(REPORT)]} {
  error "route_first_pass: no congestion report was written"
}
