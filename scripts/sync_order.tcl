# Launch order of the crossings that the register side relies on, at one corner

# Each pair names the register whose change must be sampled no later than the other's,
# the first stage of each one's synchronizer on reg_clk, and the least number of
# pix_clk edges from the earlier launch to the later one. The counts are derived under
# Synchronizer order in the measurement scripts' description.
set pairs {
  flag_before_request    u_pass_ctrl.pass_held_q     u_pass_held_sync.sync1_q  u_status_cross.req_q     u_status_cross.u_req_sync.sync1_q  1
  map_before_flag        u_encode.u_fifo.out_valid_q u_map_held_sync.sync1_q   u_pass_ctrl.pass_held_q  u_pass_held_sync.sync1_q           1
  flag_before_reset_exit u_pass_ctrl.pass_held_q     u_pass_held_sync.sync1_q  u_pix_reset_sync.reset_q u_pix_reset_to_reg.sync1_q         14
}
set launch_clock pix_clk

proc fail {message} {
  puts "sync_order: FAIL: $message"
  exit 1
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  fail "CORNER must be slow or fast"
}
set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
if {$clocks ni {propagated ideal}} {
  fail "CLOCKS must be propagated or ideal"
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/gmc_func.sdc"}]
if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  fail "set DEF to a readable placed or routed DEF"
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

# Parasitics and clocks
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "reading $::env(SPEF): $message"
  }
  set parasitics "extracted ($::env(SPEF))"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}
set clock [get_clocks -quiet $launch_clock]
if {$clock eq ""} {
  fail "the constraints define no $launch_clock"
}
set period [get_property $clock period]
if {![string is double -strict $period] || $period <= 0} {
  fail "no period of $launch_clock: '$period'"
}
puts [format "sync_order: %s, corner %s, parasitics %s, clocks %s, %s period %.1f ps" \
  $::env(DEF) $corner $parasitics $clocks $launch_clock $period]

# Planted fault
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
  if {[catch {source $::env(FAULT)} message]} {
    fail "planting $::env(FAULT): $message"
  }
  if {![info exists fault_pair]} {
    fail "$::env(FAULT) names no pair in fault_pair"
  }
  puts "sync_order: fault $::env(FAULT) planted for $fault_pair"
}

# A register by its RTL name, which synthesis extends with a suffix of its own
proc find_register {name} {
  set found {}
  foreach cell [get_cells -quiet $name*] {
    set full [get_full_name $cell]
    if {$full eq $name || [string index $full [string length $name]] eq "\$"} {
      lappend found $cell
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match $name"
  }
  return [lindex $found 0]
}

proc register_pin {cell name} {
  set pin [get_pins -quiet -of_objects $cell -filter "name == $name"]
  if {[llength $pin] != 1} {
    fail "[get_full_name $cell] has no pin $name"
  }
  return $pin
}

# Early and late arrival of the launch clock's rising edge at a pin, over both
# transitions. Any other line of the report fails, so a changed layout of it can't pass.
proc launch_arrival {pin} {
  sta::redirect_string_begin
  set status [catch {report_arrival -digits 3 $pin} message]
  set text [sta::redirect_string_end]
  if {$status} {
    fail "arrival at [get_full_name $pin]: $message"
  }
  set early {}
  set late {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([\^v])\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)$} $line - name edge \
        rise_early rise_late fall_early fall_late]} {
      fail "can't read the arrival line '$line' at [get_full_name $pin]"
    }
    if {$name ne $::launch_clock} {
      continue
    }
    if {$edge ne "^"} {
      fail "[get_full_name $pin] has a falling-edge arrival of $name"
    }
    lappend early [expr {min($rise_early, $fall_early)}]
    lappend late [expr {max($rise_late, $fall_late)}]
  }
  if {![llength $late]} {
    fail "no arrival of $::launch_clock at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

# The launch clock may reach the pin from the named register alone, so that its
# arrival there is that register's.
proc only_launch {pin launch} {
  set found 0
  foreach cell [get_fanin -to $pin -startpoints_only -only_cells -flat] {
    set on_clock 0
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
      foreach clock [get_property $clock_pin clocks] {
        if {[get_full_name $clock] eq $::launch_clock} {
          set on_clock 1
        }
      }
    }
    if {[get_full_name $cell] eq [get_full_name $launch]} {
      incr found
    } elseif {$on_clock} {
      fail "[get_full_name $pin] is also reached from [get_full_name $cell] on $::launch_clock"
    }
  }
  if {$found != 1} {
    fail "no path from [get_full_name $launch] to [get_full_name $pin]"
  }
}

# Largest setup or hold time of a first stage, from its check arcs as timed
proc check_time {cell role} {
  set clock_pin [register_pin $cell CLK]
  set data_pin [register_pin $cell D]
  set times {}
  foreach edge [get_timing_edges -from $clock_pin -to $data_pin] {
    if {![regexp { (setup|hold)( |$)} [get_property $edge full_name] - edge_role] || $edge_role ne $role} {
      continue
    }
    foreach property {delay_min_rise delay_max_rise delay_min_fall delay_max_fall} {
      set value [get_property $edge $property]
      if {![string is double -strict $value]} {
        fail "unreadable $role time '$value' at [get_full_name $data_pin]"
      }
      lappend times $value
    }
  }
  if {![llength $times]} {
    fail "no $role check at [get_full_name $data_pin]"
  }
  return [tcl::mathfunc::max {*}$times]
}

proc clock_arrival {cell side} {
  set value [get_property [register_pin $cell CLK] arrival_${side}_rise]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    fail "no clock arrival at [get_full_name $cell]"
  }
  return $value
}

# Each pair
# B may be sampled on the same reg_clk edge as A but never on an earlier one, so the
# launch gap must cover A's lateness over B, the skew of B's stage over A's, and the
# setup and hold window inside which either stage can sample either value.
puts [format "%-23s %4s %9s %9s %9s %9s %9s %9s" pair edges "A ps" "B ps" "skew ps" "window ps" "budget ps" "margin ps"]
set verdicts {}
set lines {}
foreach {name first first_stage second second_stage edges} $pairs {
  set first_cell [find_register $first]
  set second_cell [find_register $second]
  set first_sample [find_register $first_stage]
  set second_sample [find_register $second_stage]
  set first_pin [register_pin $first_sample D]
  set second_pin [register_pin $second_sample D]
  only_launch $first_pin $first_cell
  only_launch $second_pin $second_cell

  set first_late [lindex [launch_arrival $first_pin] 1]
  set second_early [lindex [launch_arrival $second_pin] 0]
  # With ideal clocks the timer still puts the wire delay of the unbuffered clock net
  # on the clock pins, which no data arrival sees, so the stages have no skew there.
  set skew 0.0
  if {$clocks eq "propagated"} {
    set skew [expr {[clock_arrival $second_sample max] - [clock_arrival $first_sample min]}]
  }
  set window [expr {[check_time $first_sample setup] + [check_time $second_sample hold]}]
  set budget [expr {$edges * $period}]
  set margin [expr {$budget - ($first_late - $second_early) - $skew - $window}]
  set verdict [expr {$margin >= 0 ? "PASS" : "FAIL"}]
  lappend verdicts $verdict

  puts [format "%-23s %4d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $name $edges $first_late $second_early $skew $window $budget $margin]
  lappend lines [format "sync_order: %s %s late %.1f ps, %s early %.1f ps, budget %.1f ps, margin_%s_ps %.1f %s" \
    $name $first $first_late $second $second_early $budget $corner $margin $verdict]
}
foreach line $lines {
  puts $line
}
if {[llength $verdicts] == 0 || "FAIL" in $verdicts} {
  puts "sync_order: every pair in order FAIL"
  exit 1
}
puts "sync_order: every pair in order PASS"
exit 0
