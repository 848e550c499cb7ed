# Read-back of a hand-off SDC in OpenSTA on the final netlist and slow parasitics

proc fail {message} {
  puts "sdc_view: FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC MODE PATHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Slow views as the layout flow lists them
# OpenSTA takes its thread count on the command line.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
source $root_dir/scripts/sdc_common.tcl
foreach file [corner_libraries slow] {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $top_module} message]} {
  fail "reading $::env(NETLIST): $message"
}

# Constraints and parasitics
read_quietly "$mode standalone" [list read_sdc $::env(SDC)]
read_quietly "$mode standalone" [list read_spef $::env(SPEF)]

# Worst and total slack
set summary {}
foreach {side delay} {setup max hold min} {
  set worst [sta::format_time [sta::worst_slack_cmd $delay] 3]
  set total [sta::format_time [sta::total_negative_slack_cmd $delay] 3]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $side slack: '$worst', total '$total'"
  }
  dict set summary $side $worst
  dict set summary ${side}_total $total
}
puts [format "sdc_view: %s standalone setup_slow_ps %.2f (total negative %.2f), hold_slow_ps %.2f (total negative %.2f)" \
  $mode [dict get $summary setup] [dict get $summary setup_total] [dict get $summary hold] [dict get $summary hold_total]]

# Worst paths of every path group, for the layout tool to time again under
# the flow's constraints
set path_count 3
set out [open $::env(PATHS).new w]
puts $out [list summary $summary]
set listed 0
foreach delay {max min} {
  if {[catch {path_reports [report_text [list report_checks -path_delay $delay -group_path_count $path_count \
      -endpoint_path_count 1 -format full -digits 3]]} paths]} {
    fail "worst $delay paths: $paths"
  }
  if {![llength $paths]} {
    fail "no $delay path to list"
  }
  foreach path $paths {
    puts $out [list path $path]
    incr listed
  }
}
close $out
file rename -force $::env(PATHS).new $::env(PATHS)
puts "sdc_view: $mode standalone read clean, $listed worst paths listed"
