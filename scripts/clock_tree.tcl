# Insertion delay and skew of pix_clk at one corner

set clock_name pix_clk
set latency_limit 350.0
set skew_limit 80.0

proc fail {message} {
  puts "clock_tree: FAIL: $message"
  exit 1
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  fail "CORNER must be slow or fast"
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/gmc_func.sdc"}]
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  fail "set DEF to a readable placed DEF"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Views of the corner
# The macros have a typical view only, which stands in at both corners.
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set code [dict get $corner_codes $corner]
set lib_files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_*VT_${code}_nldm_2*.lib*]
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $platform_dir/lef/fakeram_256x128.lef $platform_dir/lef/fakeram_256x64.lef
foreach file $lef_files {
  if {[catch {read_lef $file} message]} {
    fail "reading $file: $message"
  }
}
foreach file $lib_files {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "reading $::env(DEF): $message"
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "reading $sdc_file: $message"
}

# Parasitics
if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "reading $::env(SPEF): $message"
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]

# Sinks
set sinks [all_registers -clock $clock_name -clock_pins]
if {[llength $sinks] == 0} {
  fail "no sinks on $clock_name"
}
set sink_names {}
foreach pin $sinks {
  dict set sink_names [get_full_name $pin] 1
}
foreach macro [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  set name "[get_full_name $macro]/clk"
  if {![dict exists $sink_names $name]} {
    fail "macro clock pin $name is not a $clock_name sink"
  }
}

# A sink is gated when a clock gate lies between it and the root. The answer is
# kept for each net, because walking the pins of a large net is slow.
set net_groups [dict create]
proc net_group {net} {
  set name [get_full_name $net]
  if {[dict exists $::net_groups $name]} {
    return [dict get $::net_groups $name]
  }
  set group flop
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne ""} {
    set cell [get_cells -of_objects $driver]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set group gated
    } elseif {[llength $inputs] == 1} {
      set group [net_group [get_nets -quiet -of_objects $inputs]]
    }
  }
  dict set ::net_groups $name $group
  return $group
}

proc sink_group {pin} {
  set cell [get_cells -of_objects $pin]
  if {[string match fakeram* [get_property $cell ref_name]]} {
    return macro
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return flop
  }
  return [net_group $net]
}

# Latency of every sink
set groups [dict create]
foreach pin $sinks {
  set latency [get_property $pin arrival_max_rise]
  if {$latency eq "" || abs($latency) > 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  set group [sink_group $pin]
  foreach key [list $group all] {
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 1e30 "" -1e30 ""]
    }
    lassign [dict get $groups $key] count low low_pin high high_pin
    incr count
    if {$latency < $low} {
      set low $latency
      set low_pin [get_full_name $pin]
    }
    if {$latency > $high} {
      set high $latency
      set high_pin [get_full_name $pin]
    }
    dict set groups $key [list $count $low $low_pin $high $high_pin]
  }
}

# Report
puts "clock_tree: $::env(DEF), corner $corner, parasitics $parasitics"
puts [format "%-7s %6s %9s %9s" sinks count "min ps" "max ps"]
foreach group {flop gated macro all} {
  if {[dict exists $groups $group]} {
    lassign [dict get $groups $group] count low - high -
    puts [format "%-7s %6d %9.1f %9.1f" $group $count $low $high]
  }
}
lassign [dict get $groups all] count low low_pin high high_pin
puts "clock_tree: earliest $low_pin"
puts "clock_tree: latest $high_pin"
set skew [expr {$high - $low}]
set latency_verdict [expr {$high <= $latency_limit ? "PASS" : "FAIL"}]
set skew_verdict [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}]
puts [format "clock_tree: insertion_%s_ps %.1f (limit %.0f) %s" $corner $high $latency_limit $latency_verdict]
puts [format "clock_tree: skew_%s_ps %.1f (limit %.0f) %s" $corner $skew $skew_limit $skew_verdict]
exit [expr {$latency_verdict eq "PASS" && $skew_verdict eq "PASS" ? 0 : 1}]
