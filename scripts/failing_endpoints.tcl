# Every setup endpoint of the pixel clock below a slack bar, with its start point,
# in the timer on a netlist, its parasitics and an SDC, at one corner.
# Environment: NETLIST, SPEF, SDC, CORNER (slow or fast), OUT (a TSV file),
# SLACK_BAR (ps, default 0), PATHS (optional: a file for the worst path of each
# of the first 40 endpoints, in full).
# The list is the input of scripts/path_classes.py.

proc fail {message} {
  puts "failing_endpoints: FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC CORNER OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set bar [expr {[info exists ::env(SLACK_BAR)] ? $::env(SLACK_BAR) : 0.0}]

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(NETLIST) [file normalize $::env(NETLIST)]
source $root_dir/flow/settings.tcl
# The netlist may hold every flavor after the stage balance.
foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
foreach file [corner_libraries $::env(CORNER)] {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design gmc} message]} {
  fail "reading $::env(NETLIST): $message"
}
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "reading $::env(SPEF): $message"
}

set clock [get_clocks pix_clk]
set period [get_property $clock period]
puts "failing_endpoints: pix_clk period $period ps, bar $bar ps"

set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $bar -sort_by_slack]
set out [open $::env(OUT) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tlevels\thold_cells"
set count 0
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  set start_clock [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}]
  set end_clock [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}]
  set points [get_property $path points]
  set levels [llength $points]
  # cells that hold repair added (named hold*) on the worst path
  set hold_cells 0
  foreach point $points {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [string match hold* [get_full_name [get_cells -of_objects $pin]]]} {
      incr hold_cells
    }
  }
  puts $out [format "%.2f\t%s\t%s\t%s\t%s\t%d\t%d" $slack $start $end $start_clock $end_clock $levels $hold_cells]
  incr count
}
close $out
puts "failing_endpoints: $count endpoints at or below $bar ps"
if {[info exists ::env(PATHS)] && $::env(PATHS) ne ""} {
  report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $::env(PATHS)
}
report_tns
report_wns
