# Final database timed under the flow's constraints or under a hand-off SDC alone

source [file join [file dirname [file normalize [info script]]] .. flow settings.tcl]
source $root_dir/scripts/sdc_common.tcl

proc fail {message} {
  puts "sdc_view: FAIL: $message"
  exit 1
}

set mode [env_or MODE ""]
set constraints [env_or CONSTRAINTS ""]
if {$mode ni {func shift}} {
  fail "MODE must be func or shift"
}
if {$constraints ni {flow handoff}} {
  fail "CONSTRAINTS must be flow or handoff"
}
set needed {SPEF ENDPOINTS}
if {$constraints eq "flow"} {
  lappend needed PATHS TIED_INPUTS_HOOK
  if {$mode eq "func"} {
    lappend needed FLOW_LOG
  }
} else {
  lappend needed HANDOFF_SDC
}
foreach name $needed {
  if {[env_or $name ""] eq ""} {
    fail "$name is not set"
  }
}
set sdc [expr {$constraints eq "handoff" ? $::env(HANDOFF_SDC) : ($mode eq "func" ? $sdc_file : $shift_sdc_file)}]
set inputs [list $build_dir/final.odb $::env(SPEF) $sdc]
if {$constraints eq "flow"} {
  lappend inputs $::env(TIED_INPUTS_HOOK)
  if {$mode eq "func"} {
    lappend inputs $::env(FLOW_LOG)
  }
} else {
  lappend inputs $::env(ENDPOINTS)
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Slow corner alone, as in the final timing of the flow
if {"R" ni $vt_tags} {
  lappend vt_tags R
}
define_corners slow
foreach file [corner_libraries slow] {
  read_liberty -corner slow $file
}
read_db $build_dir/final.odb

# The flow's constraints are read as the final stage reads them: after the
# tree, so that the reference pins are picked from it, after the parasitics,
# so that their offsets from the mean are those of the extracted wires, and
# with every clock propagated; the parasitics are then read again for the
# loads that the constraints set. The hand-off SDC is read alone, since it
# must carry all of that itself.
source $platform_dir/setRC.tcl
if {$constraints eq "flow"} {
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
} else {
  read_quietly "$mode handoff" [list read_sdc $sdc]
}
read_spef $::env(SPEF)

# Worst slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "sdc_view: %s %s setup_slow_ps %.3f hold_slow_ps %.3f" $mode $constraints \
  [sta::format_time $setup 3] [sta::format_time $hold 3]]

# Slack of every endpoint, and the worst of every path group
set endpoints {}
foreach pin [sta::endpoints] {
  dict set endpoints [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
}
set groups {}
foreach delay {max min} {
  set command [list report_checks -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -format full -digits 3]
  if {[catch {path_reports [report_text $command]} paths]} {
    fail "worst $delay path of each group: $paths"
  }
  foreach path $paths {
    dict set groups "$delay [dict get $path group]" [dict get $path slack]
  }
}
if {![dict size $endpoints] || ![dict size $groups]} {
  fail "nothing is timed"
}

set failed 0
if {$constraints eq "flow"} {

  # The final timing of the flow, to the rounding of its log
  if {$mode eq "func"} {
    set stream [open $::env(FLOW_LOG)]
    set log [read $stream]
    close $stream
    if {![regexp {finish: final slow setup (-?[0-9.]+) ps} $log - flow_setup] ||
        ![regexp {finish: final slow hold (-?[0-9.]+) ps} $log - flow_hold]} {
      fail "no final slow setup and hold lines in $::env(FLOW_LOG)"
    }
    set verdict PASS
    if {[sta::format_time $setup 1] ne $flow_setup || [sta::format_time $hold 1] ne $flow_hold} {
      set verdict FAIL
      set failed 1
    }
    puts "sdc_view: func flow setup [sta::format_time $setup 1] ps, hold [sta::format_time $hold 1] ps against the log's $flow_setup and $flow_hold $verdict"
  }

  set out [open $::env(ENDPOINTS).new w]
  dict for {group slack} $groups {
    puts $out [list group $group $slack]
  }
  dict for {name slacks} $endpoints {
    puts $out [list endpoint $name {*}$slacks]
  }
  close $out
  file rename -force $::env(ENDPOINTS).new $::env(ENDPOINTS)

  # The standalone timer's worst paths, timed again here. Their clock lines,
  # port delays, exceptions and required times must agree, while the data
  # arrival may differ with the delay calculation of the two timers.
  if {![file readable $::env(PATHS)]} {
    fail "$::env(PATHS) is missing"
  }
  set stream [open $::env(PATHS)]
  set listed [split [string trimright [read $stream]] "\n"]
  close $stream
  if {[lindex $listed 0 0] ne "summary"} {
    fail "$::env(PATHS) has no summary line"
  }
  set standalone [lindex $listed 0 1]
  set checked 0
  set differing 0
  set largest_timer_gap 0.0
  foreach line [lrange $listed 1 end] {
    if {[lindex $line 0] ne "path"} {
      fail "can't read '$line' in $::env(PATHS)"
    }
    set path [lindex $line 1]
    set command [list report_checks {*}[path_arguments $path] -format full -digits 3]
    if {[catch {path_reports [report_text $command]} again]} {
      fail "[path_name $path]: $again"
    }
    set same {}
    foreach other $again {
      if {[dict get $other group] eq [dict get $path group]} {
        lappend same $other
      }
    }
    if {[llength $same] != 1} {
      puts "sdc_view: $mode path [path_name $path] is not timed here in its group"
      incr differing
      continue
    }
    set reference [lindex $same 0]
    lassign [path_differences $path $reference] differences timer_gap
    incr checked
    if {[llength $differences]} {
      incr differing
      puts "sdc_view: $mode path [path_name $path]: [join $differences {; }]"
    }
    set largest_timer_gap [expr {max($largest_timer_gap, $timer_gap)}]
    puts [format "sdc_path: %s %s slack %.3f against %.3f, data arrival %.3f against %.3f, tree %.3f" $mode \
      [path_name $path] [dict get $path slack] [dict get $reference slack] [dict get $path arrival] [dict get $reference arrival] \
      $timer_gap]
  }
  set verdict [expr {$differing || !$checked ? "FAIL" : "PASS"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts [format "sdc_view: %s standalone paths %d of %d with the flow's clock lines, port delays, exceptions,\
    uncertainty and required times (within %.1f ps; tree and library lines up to %.3f ps apart, shown only) %s" \
    $mode [expr {[llength $listed] - 1 - $differing}] [expr {[llength $listed] - 1}] $path_tolerance_ps $largest_timer_gap $verdict]

  # The gap between the two timers, and the share of it that comes from gates
  # whose inputs carry one net. The router takes those inputs as switching
  # together, OpenSTA one at a time, and the hook times them one at a time.
  set flow_setup [sta::format_time $setup 3]
  set flow_hold [sta::format_time $hold 3]
  set standalone_setup [dict get $standalone setup]
  set standalone_hold [dict get $standalone hold]
  puts [format "sdc_view: %s gap: standalone setup %.2f ps (total negative %.2f), flow %.2f, difference %.2f;\
    hold %.2f ps (total negative %.2f), flow %.2f, difference %.2f" $mode $standalone_setup [dict get $standalone setup_total] \
    $flow_setup [expr {$standalone_setup - $flow_setup}] $standalone_hold [dict get $standalone hold_total] \
    $flow_hold [expr {$standalone_hold - $flow_hold}]]
  source $::env(TIED_INPUTS_HOOK)
  set apart_setup [sta::format_time [sta::worst_slack_cmd max] 3]
  set apart_hold [sta::format_time [sta::worst_slack_cmd min] 3]
  puts [format "sdc_view: %s cause: gate inputs tied to one net, which the router times as switching together and\
    OpenSTA one at a time, make %.2f ps of the setup and %.2f ps of the hold difference (timed one at a time the router\
    gives %.2f and %.2f ps). The remaining %.2f and %.2f ps come from the two timers' own delay calculation and\
    pessimism removal on the same arcs, which put the tree and library lines of the listed paths up to %.3f ps apart." \
    $mode [expr {$apart_setup - $flow_setup}] [expr {$apart_hold - $flow_hold}] $apart_setup $apart_hold \
    [expr {$standalone_setup - $apart_setup}] [expr {$standalone_hold - $apart_hold}] $largest_timer_gap]
  exit $failed
}

# Hand-off SDC against the flow's constraints, endpoint by endpoint
set stream [open $::env(ENDPOINTS)]
set reference_groups {}
set reference_endpoints {}
foreach line [split [string trimright [read $stream]] "\n"] {
  switch [lindex $line 0] {
    group { dict set reference_groups [lindex $line 1] [lindex $line 2] }
    endpoint { dict set reference_endpoints [lindex $line 1] [lrange $line 2 3] }
    default { fail "can't read '$line' in $::env(ENDPOINTS)" }
  }
}
close $stream

# An endpoint with no path of a side reads INF, which must be so in both.
proc slack_difference {slack reference} {
  if {$slack eq $reference} {
    return 0.0
  }
  if {[string is double -strict $slack] && [string is double -strict $reference] &&
      [string toupper $slack] ni {INF -INF} && [string toupper $reference] ni {INF -INF}} {
    return [expr {abs($slack - $reference)}]
  }
  return 1e30
}

foreach group [lsort -unique [concat [dict keys $groups] [dict keys $reference_groups]]] {
  set slack [expr {[dict exists $groups $group] ? [dict get $groups $group] : "none"}]
  set reference [expr {[dict exists $reference_groups $group] ? [dict get $reference_groups $group] : "none"}]
  set verdict [expr {[slack_difference $slack $reference] <= $path_tolerance_ps ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set failed 1
  }
  puts "sdc_view: $mode group \"$group\" worst slack $slack against the flow's $reference $verdict"
}

set differing {}
foreach name [lsort -unique [concat [dict keys $endpoints] [dict keys $reference_endpoints]]] {
  set slacks [expr {[dict exists $endpoints $name] ? [dict get $endpoints $name] : {none none}}]
  set reference [expr {[dict exists $reference_endpoints $name] ? [dict get $reference_endpoints $name] : {none none}}]
  foreach side {setup hold} slack $slacks other $reference {
    set difference [slack_difference $slack $other]
    if {$difference > $path_tolerance_ps} {
      lappend differing [list $difference "$side $name $slack against $other"]
    }
  }
}
set count [dict size $reference_endpoints]
if {[llength $differing]} {
  set failed 1
  foreach item [lrange [lsort -real -decreasing -index 0 $differing] 0 4] {
    puts "sdc_view: $mode endpoint [lindex $item 1]"
  }
}
puts "sdc_view: $mode handoff endpoints $count, [llength $differing] slacks differ from the flow's by more than\
  $path_tolerance_ps ps [expr {$failed ? "FAIL" : "PASS"}]"
exit $failed
