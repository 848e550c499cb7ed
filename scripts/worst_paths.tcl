# The worst setup or hold paths of a layout, one per endpoint, with their clocks

proc fail {message} {
  puts "worst_paths: FAIL: $message"
  exit 1
}

foreach name {DEF SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set checks {setup max hold min}
if {![dict exists $checks $check]} {
  fail "CHECK must be setup or hold"
}
set delay [dict get $checks $check]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ($check eq "setup" ? "slow" : "fast")}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]

# Views of the corner, as the layout flow lists them
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(BUILD) [file dirname [file normalize $::env(DEF)]]
set ::env(NETLIST) ""
source $root_dir/flow/settings.tcl
set vt_tags {L SL R}
if {![dict exists $corner_codes $corner]} {
  fail "CORNER must be slow or fast"
}
if {[catch {read_lefs} message]} {
  fail "reading the LEF views: $message"
}
foreach file [corner_libraries $corner] {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "reading $::env(DEF): $message"
}
if {[catch {read_sdc $::env(SDC)} message] || [catch {read_spef $::env(SPEF)} message]} {
  fail "reading the constraints or parasitics: $message"
}
set_propagated_clock [all_clocks]
puts "worst_paths: $::env(DEF), $::env(SDC), $check at corner $corner"

# Paths
# Cells are counted on the data path by their output pins, and hold buffers
# (named hold and a number) with the delay from the input of the first of a
# run to the output of its last.
set paths [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no $check path is timed"
}
set found {}
foreach path $paths {
  set points [get_property $path points]
  set cells 0
  set buffers 0
  set added 0.0
  set run_start ""
  set last_arrival 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    set inst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    set output [expr {![get_property $pin is_port] && [get_property $pin direction] eq "output"}]
    incr cells $output
    if {[regexp {^hold\d+$} $inst]} {
      if {$run_start eq ""} {
        set run_start $arrival
      }
      if {$output} {
        incr buffers
        set last_arrival $arrival
      }
    } elseif {$run_start ne ""} {
      set added [expr {$added + $last_arrival - $run_start}]
      set run_start ""
    }
  }
  lappend found [list [get_property $path slack] [get_property $path startpoint] [get_property $path endpoint] \
    [get_property $path endpoint_clock_pin] $cells $buffers $added [get_property [lindex $points 0] arrival]]
}

# Clock arrivals, read once the paths are taken apart
# Setup launches on the late clock and captures on the early one, hold the
# other way round.
set launch_side [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
set capture_side [expr {$check eq "setup" ? "arrival_min_rise" : "arrival_max_rise"}]
puts [format "%-4s %8s %8s %8s %6s %5s %8s  %s" rank "slack" launch capture cells holds "hold ps" "start -> end"]
set rank 0
foreach entry [lrange $found 0 [expr {$count - 1}]] {
  lassign $entry slack start end capture cells buffers added first_arrival
  incr rank
  if {[get_property $start is_port]} {
    set launch_time $first_arrival
    set start_name [get_full_name $start]
  } else {
    set start_cell [get_cells -of_objects $start]
    set start_name [get_full_name $start_cell]
    set clock_pin [get_pins -quiet -of_objects $start_cell -filter "name == CLK"]
    set launch_time [expr {[llength $clock_pin] == 1 ? [get_property $clock_pin $launch_side] : $first_arrival}]
  }
  set capture_time [expr {$capture eq "" ? 0.0 : [get_property $capture $capture_side]}]
  puts [format "%-4d %8.1f %8.1f %8.1f %6d %5d %8.1f  %s -> %s" $rank $slack $launch_time $capture_time \
    $cells $buffers $added $start_name [get_full_name $end]]
}

# Whole paths, with the clock paths expanded
if {[info exists ::env(FULL)] && $::env(FULL) ne ""} {
  set stream [open $::env(FULL) w]
  close $stream
  foreach entry [lrange $found 0 [expr {$count - 1}]] {
    report_checks -path_delay $delay -to [lindex $entry 2] -format full_clock_expanded \
      -fields {slew cap fanout input_pins} -digits 1 >> $::env(FULL)
  }
}
exit 0
