# Worst slack at each interface of the block, against the hand-off constraints

set interfaces {
  func {
    "HDR and SDR in"       in  {hdr_t* sdr_t*}
    "HDR and SDR ready"    out {hdr_tready sdr_tready}
    "map_out, map_in in"   in  {map_out_tready map_in_t*}
    "map_out, map_in out"  out {map_out_t* map_in_tready}
    "register port in"     in  {cfg_*}
    "register port out"    out {cfg_*}
  }
  shift {
    "scan_in"              in  {scan_in*}
    "scan_out"             out {scan_out*}
  }
}

proc fail {message} {
  puts "port_slack: FAIL: $message"
  exit 1
}

foreach name {NETLIST SPEF SDC MODE CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set mode $::env(MODE)
set corner $::env(CORNER)
if {![dict exists $interfaces $mode]} {
  fail "MODE must be func or shift"
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Views of the corner, as the layout flow lists them
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
if {![dict exists $corner_codes $corner]} {
  fail "CORNER must be slow or fast"
}
foreach file [corner_libraries $corner] {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_verilog $::env(NETLIST)} message] || [catch {link_design $top_module} message]} {
  fail "reading $::env(NETLIST): $message"
}
if {[catch {read_sdc $::env(SDC)} message] || [catch {read_spef $::env(SPEF)} message]} {
  fail "reading the constraints or parasitics: $message"
}

# Interfaces
# Inputs are timed to the registers that take them, outputs from the
# registers that drive them. A port group that matches nothing fails.
puts [format "port_slack: %-6s %-6s %-22s %10s %10s" mode corner interface setup_ps hold_ps]
foreach {label direction patterns} [dict get $interfaces $mode] {
  set ports [get_ports -quiet -filter "direction == [expr {$direction eq "in" ? "input" : "output"}]" $patterns]
  if {[llength $ports] == 0} {
    fail "no $direction port matches $patterns"
  }
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      fail "$label has no $delay path"
    }
    lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
  }
  puts [format "port_slack: %-6s %-6s %-22s %10s %10s" $mode $corner "\"$label\"" {*}$slacks]
}
