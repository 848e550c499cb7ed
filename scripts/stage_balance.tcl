# Worst setup slack of each log2 and exp2 stage, and their spread

set spread_limit 60.0
set pipelines {
  log2 {(?:^|\.)u_\w*log2\w*\.stage(\d+)_q}
  exp2 {(?:^|\.)u_\w*exp2\w*\.stage(\d+)_q}
}

proc fail {message} {
  puts "stage_balance: FAIL: $message"
  exit 1
}

set root_dir [file dirname [file dirname [file normalize [info script]]]]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
set corner_codes {slow SS fast FF}
if {![dict exists $corner_codes $corner]} {
  fail "CORNER must be slow or fast"
}
set sdc_file [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$root_dir/constraints/gmc_func.sdc"}]
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Views of the corner
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set code [dict get $corner_codes $corner]
set lib_files [glob -nocomplain $platform_dir/lib/NLDM/asap7sc7p5t_*_*VT_${code}_nldm_2*.lib*]
lappend lib_files $platform_dir/lib/NLDM/fakeram_256x128.lib $platform_dir/lib/NLDM/fakeram_256x64.lib
foreach file $lib_files {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}

# Design
if {[info exists ::env(DEF)]} {
  set design $::env(DEF)
  set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "propagated"}]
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
  if {[catch {read_def $design} message]} {
    fail "reading $design: $message"
  }
} elseif {[info exists ::env(NETLIST)]} {
  set design $::env(NETLIST)
  set clocks [expr {[info exists ::env(CLOCKS)] ? $::env(CLOCKS) : "ideal"}]
  set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "gmc"}]
  if {[catch {read_verilog $design} message] || [catch {link_design $top} message]} {
    fail "reading $design: $message"
  }
} else {
  fail "set DEF or NETLIST"
}
if {[catch {read_sdc $sdc_file} message]} {
  fail "reading $sdc_file: $message"
}

# Parasitics and clocks
if {[info exists ::env(SPEF)]} {
  if {[catch {read_spef $::env(SPEF)} message]} {
    fail "reading $::env(SPEF): $message"
  }
  set parasitics "extracted"
} elseif {[info exists ::env(DEF)]} {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  set parasitics "none"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
} elseif {$clocks ne "ideal"} {
  fail "CLOCKS must be propagated or ideal"
}

# Worst slack of each stage
# Endpoints with no constrained path (a bit tied off by synthesis, say) are
# counted but can't set a stage's slack.
set stages [dict create]
set unconstrained 0
set front_lanes [dict create]
set log2_lanes [dict create]
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {[regexp {^u_front\.g_lane\[(\d+)\]\.} $name - lane]} {
    dict set front_lanes $lane 1
  }
  foreach {pipeline pattern} $pipelines {
    if {![regexp $pattern $name - stage]} {
      continue
    }
    if {$pipeline eq "log2" && [regexp {g_lane\[(\d+)\]} $name - lane]} {
      dict lappend log2_lanes $stage $lane
    }
    set pin [get_pins -quiet -of_objects $cell -filter "name == D"]
    if {$pin eq ""} {
      continue
    }
    set slack [get_property $pin slack_max]
    set key [list $pipeline $stage]
    if {![dict exists $stages $key]} {
      dict set stages $key [list 0 1e30 ""]
    }
    lassign [dict get $stages $key] count worst endpoint
    incr count
    if {$slack eq "" || abs($slack) > 1e20} {
      incr unconstrained
    } elseif {$slack < $worst} {
      set worst $slack
      set endpoint $name
    }
    dict set stages $key [list $count $worst $endpoint]
  }
}
foreach {pipeline pattern} $pipelines {
  if {[llength [dict filter $stages key [list $pipeline *]]] == 0} {
    fail "no $pipeline stage register matched $pattern"
  }
}

# Every lane of the front in every log2 stage
# The log2 pipelines sit in the lanes, so a stage that misses a lane means the
# pattern has stopped matching its names.
set lanes [lsort -integer [dict keys $front_lanes]]
if {[llength $lanes] == 0} {
  fail "no lane of u_front found"
}
if {[dict size $log2_lanes] == 0} {
  fail "no log2 stage register lies in a lane"
}
dict for {stage found} $log2_lanes {
  set missing {}
  foreach lane $lanes {
    if {$lane ni $found} {
      lappend missing $lane
    }
  }
  if {[llength $missing] > 0} {
    fail "log2 stage $stage has no register in lane [join $missing {, }]"
  }
}
puts "stage_balance: log2 stages [join [lsort -integer [dict keys $log2_lanes]] {, }] cover lanes [join $lanes {, }]"

# Table
# With REPORT set, the table is also written to that file, which is the
# per-stage slack report of the hand-off.
set table {}
proc say {line} {
  puts $line
  lappend ::table $line
}

say "stage_balance: $design, corner $corner, $clocks clocks, parasitics $parasitics"
say [format "%-8s %5s %9s %10s  %s" pipeline stage endpoints "slack ps" "worst endpoint"]
set low 1e30
set high -1e30
foreach key [lsort -dictionary [dict keys $stages]] {
  lassign $key pipeline stage
  lassign [dict get $stages $key] count worst endpoint
  if {$endpoint eq ""} {
    fail "$pipeline stage $stage has no constrained endpoint"
  }
  say [format "%-8s %5s %9d %10.1f  %s" $pipeline $stage $count $worst $endpoint]
  set low [expr {min($low, $worst)}]
  set high [expr {max($high, $worst)}]
}
if {$unconstrained > 0} {
  say "stage_balance: $unconstrained stage register bits have no constrained path"
}
set spread [expr {$high - $low}]
set verdict [expr {$spread <= $spread_limit ? "PASS" : "FAIL"}]
say [format "stage_balance: worst %.1f ps, best stage %.1f ps" $low $high]
say [format "stage_balance: spread_%s_ps %.1f (limit %.0f) %s" $corner $spread $spread_limit $verdict]
if {[info exists ::env(REPORT)]} {
  set stream [open $::env(REPORT) w]
  puts $stream [join $table "\n"]
  close $stream
}
exit [expr {$verdict eq "PASS" ? 0 : 1}]
