# Read-back of a hand-off SDC on the final netlist and slow parasitics

set tolerance_ps 1.0

proc fail {message} {
  puts "sdc_view: FAIL: $message"
  exit 1
}

foreach name {BUILD NETLIST SPEF SDC MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
set files [list $::env(NETLIST) $::env(SPEF) $::env(SDC)]
if {$mode eq "func"} {
  if {![info exists ::env(FLOW_LOG)]} {
    fail "FLOW_LOG is not set"
  }
  lappend files $::env(FLOW_LOG)
}
foreach file $files {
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
foreach file [corner_libraries slow] {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $top_module} message]} {
  fail "reading $::env(NETLIST): $message"
}

# Constraints and parasitics
# The timer only warns about a name that matches nothing and goes on without
# it, so every warning or error that it prints while reading fails the check.
proc read_quietly {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp -nocase {^\s*(\[?warning|\[?error)} $line]} {
      puts "sdc_view: $line"
      set status 1
    }
  }
  if {$status} {
    fail "[lindex $command 0] [lindex $command end] [expr {$message ne "" ? "stopped: $message" : "gave warnings"}]"
  }
}
read_quietly [list read_sdc $::env(SDC)]
read_quietly [list read_spef $::env(SPEF)]

# Worst slack
set setup [sta::format_time [sta::worst_slack_cmd max] 2]
set hold [sta::format_time [sta::worst_slack_cmd min] 2]
if {![string is double -strict $setup] || ![string is double -strict $hold]} {
  fail "no slack: setup '$setup', hold '$hold'"
}
if {$mode ne "func"} {
  puts "sdc_view: $mode setup_slow_ps $setup"
  puts "sdc_view: $mode hold_slow_ps $hold"
  puts "sdc_view: $mode read PASS"
  exit 0
}

# Against the final timing of the flow
# Both sessions read the same netlist, views and SPEF, and the written SDC
# names the same reference pins as the flow picked, so the two figures can
# differ only by the 0.1 ps rounding of the log.
set stream [open $::env(FLOW_LOG)]
set log [read $stream]
close $stream
if {![regexp {finish: final slow setup (-?[0-9.]+) ps} $log - flow_setup]} {
  fail "no final slow setup line in $::env(FLOW_LOG)"
}
if {![regexp {finish: final slow hold (-?[0-9.]+) ps} $log - flow_hold]} {
  fail "no final slow hold line in $::env(FLOW_LOG)"
}
set difference [expr {abs($setup - $flow_setup)}]
puts [format "sdc_view: func hold_slow_ps %.2f against the flow's %.1f, shown only" $hold $flow_hold]
set verdict [expr {$difference <= $tolerance_ps ? "PASS" : "FAIL"}]
puts [format "sdc_view: func setup_slow_ps %.2f against the flow's %.1f, difference %.2f (limit %.1f) %s" \
  $setup $flow_setup $difference $tolerance_ps $verdict]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
