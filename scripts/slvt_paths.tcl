# Which paths the SLVT cells of a layout serve: for each SLVT cell, the worst setup
# path through its output, at one corner, in the timer on the layout's netlist,
# parasitics and constraints. Writes the TSV of scripts/failing_endpoints.tcl, one
# row per SLVT cell, so that scripts/path_classes.py counts them by path class.
# Environment: NETLIST, SPEF, SDC, CORNER (slow or fast), OUT.

proc fail {message} {
  puts "slvt_paths: FAIL: $message"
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

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(NETLIST) [file normalize $::env(NETLIST)]
source $root_dir/flow/settings.tcl
foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
foreach file [corner_libraries $::env(CORNER)] {
  read_liberty $file
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design gmc} message]} {
  fail "reading $::env(NETLIST): $message"
}
if {[catch {read_sdc $::env(SDC)} message] || [catch {read_spef $::env(SPEF)} message]} {
  fail "reading the constraints or parasitics: $message"
}

set out [open $::env(OUT) w]
puts $out "slack_ps\tstart\tend\tstart_clock\tend_clock\tlevels\thold_cells"
set cells 0
set unplaced 0
foreach cell [get_cells *] {
  if {![string match *_ASAP7_75t_SL [get_property $cell ref_name]]} {
    continue
  }
  incr cells
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set paths [find_timing_paths -path_delay max -through $outputs -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    # a cell on no constrained path
    puts $out [format "%.2f\t%s\t%s\t-\t-\t0\t0" 1e6 [get_full_name $cell] [get_full_name $cell]]
    incr unplaced
    continue
  }
  set path [lindex $paths 0]
  set start_clock [get_property $path startpoint_clock]
  set end_clock [get_property $path endpoint_clock]
  puts $out [format "%.2f\t%s\t%s\t%s\t%s\t%d\t0" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    [expr {$start_clock eq "" ? "-" : [get_name $start_clock]}] \
    [expr {$end_clock eq "" ? "-" : [get_name $end_clock]}] [llength [get_property $path points]]]
}
close $out
puts "slvt_paths: $cells SLVT cells, $unplaced on no constrained path"
if {$cells == 0} {
  fail "no SLVT cell in $::env(NETLIST)"
}
