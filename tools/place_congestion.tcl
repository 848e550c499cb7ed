# Global route estimate of the placed layout by the layout tool's own command,
# sourced at the end of the placement stage through PLACE_HOOK.
set routable [check_routability -report_file $reports/place_congestion.rpt]
puts "place: global route estimate [expr {$routable ? "routes without overflow" : "overflows, see place_congestion.rpt"}]"
