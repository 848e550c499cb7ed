# Common part of the SDC read-back, sourced in both timers

set path_tolerance_ps 0.1

# A read that must be clean
# The timers only warn about a name that matches nothing and go on without
# it, so every warning or error printed while reading fails the check.
proc read_quietly {label command} {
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
    if {$message ne ""} {
      puts "sdc_view: $message"
    }
    puts "sdc_view: $label [lindex $command 0] [lindex $command end] is not clean FAIL"
    exit 1
  }
}

# Report text of a command
proc report_text {command} {
  sta::redirect_string_begin
  set status [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    error "[lindex $command 0] stopped: $message"
  }
  return $text
}

# Figures of every path in a full report (-format full -digits 3), one dict
# each: its pins, and every labelled line (clock edges and latency, port
# delays, exceptions, uncertainty, pessimism removal, library times) with
# its delay. A numeric line of any other form fails the read, so that a new
# report layout can't pass unread.
proc path_reports {text} {
  set paths {}
  set path {}
  set section ""
  foreach line [split $text "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line - name]} {
      if {[dict size $path]} {
        lappend paths [path_checked $path]
      }
      set path [dict create startpoint $name pins {} labels {}]
      set section header
      continue
    }
    if {$section eq ""} {
      continue
    }
    if {[regexp {^Path Group: (.*\S)} $line - group]} {
      dict set path group $group
    } elseif {[regexp {^Path Type: (max|min)} $line - type]} {
      dict set path type $type
    } elseif {[regexp {^-+$} $line]} {
      if {$section eq "header"} {
        set section launch
      }
    } elseif {$section in {header done} || [string trim $line] eq ""} {
      continue
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(([^()\s]+)\)$} $line - delay time edge pin cell]} {
      if {$section eq "launch"} {
        dict lappend path pins [list $pin $edge $time]
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\(([^()\s]+)\)$} $line - time edge pin cell]} {
      dict set path capture_pin $pin
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time$} $line - time]} {
      if {$section eq "launch"} {
        dict set path arrival $time
        set section capture
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data required time$} $line - time]} {
      if {![dict exists $path required]} {
        dict set path required $time
      }
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)$} $line - time]} {
      dict set path slack $time
      set section done
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?([A-Za-z_][^()]*(?:\([a-z ]+\))?)$} $line - delay time label]} {
      dict lappend path labels [list "$section [string trim $label]" $delay]
    } else {
      error "can't read the report line '[string trim $line]'"
    }
  }
  if {[dict size $path]} {
    lappend paths [path_checked $path]
  }
  return $paths
}

proc path_checked {path} {
  foreach key {group type arrival required slack} {
    if {![dict exists $path $key]} {
      error "the path from [dict get $path startpoint] has no $key in its report"
    }
  }
  if {[llength [dict get $path pins]] < 2} {
    error "the path from [dict get $path startpoint] lists fewer than two pins"
  }
  return $path
}

# The same path again: its first and last pin with their edges, and its side
proc path_arguments {path} {
  lassign [lindex [dict get $path pins] 0] start start_edge
  lassign [lindex [dict get $path pins] end] end end_edge
  set start_query [expr {[string first / $start] >= 0 ? "get_pins" : "get_ports"}]
  set end_query [expr {[string first / $end] >= 0 ? "get_pins" : "get_ports"}]
  list -path_delay [dict get $path type] \
    [expr {$start_edge eq "^" ? "-rise_from" : "-fall_from"}] [$start_query [list $start]] \
    [expr {$end_edge eq "^" ? "-rise_to" : "-fall_to"}] [$end_query [list $end]]
}

proc path_name {path} {
  set pins [dict get $path pins]
  return "[dict get $path type] [dict get $path group] [lindex $pins 0 0] to [lindex $pins end 0]"
}

# Lines whose delay the timer works out from the layout rather than reads
# from the constraints: the propagated tree, the pessimism removed from it,
# the library's checks and the time a latch borrows. Every other line is the
# constraints' own.
proc timer_line {label} {
  foreach pattern {"* clock network delay (propagated)" "* clock reconvergence pessimism" "* library * time"
      "* time borrowed from endpoint" "* time given to startpoint" "* clock gating * time" "* data check * time"} {
    if {[string match $pattern $label]} {
      return 1
    }
  }
  return 0
}

# A path against the same path in the reference. The two must have the same
# lines, and every line of the constraints and the required time that they
# make (the required time less the capture side's timer lines) must agree
# within the tolerance. Returns the differences found and the largest gap on
# a timer line, which is shown only, since it comes from the two timers'
# delay calculation on the clock tree.
proc path_differences {path reference} {
  set found {}
  set labels [lmap item [dict get $path labels] { lindex $item 0 }]
  set reference_labels [lmap item [dict get $reference labels] { lindex $item 0 }]
  if {$labels ne $reference_labels} {
    set at 0
    while {[lindex $labels $at] eq [lindex $reference_labels $at]} {
      incr at
    }
    set line [expr {$at < [llength $labels] ? "'[lindex $labels $at]'" : "none"}]
    set reference_line [expr {$at < [llength $reference_labels] ? "'[lindex $reference_labels $at]'" : "none"}]
    lappend found "line [expr {$at + 1}] is $line against $reference_line"
    return [list $found 0.0]
  }
  set timer_gap 0.0
  set required [dict get $path required]
  set reference_required [dict get $reference required]
  foreach item [dict get $path labels] other [dict get $reference labels] {
    lassign $item label delay
    set reference_delay [lindex $other 1]
    set gap [expr {abs($delay - $reference_delay)}]
    if {[timer_line $label]} {
      set timer_gap [expr {max($timer_gap, $gap)}]
      if {[string match "capture *" $label]} {
        set required [expr {$required - $delay}]
        set reference_required [expr {$reference_required - $reference_delay}]
      }
    } elseif {$gap > $::path_tolerance_ps} {
      lappend found "$label $delay against $reference_delay"
    }
  }
  if {abs($required - $reference_required) > $::path_tolerance_ps} {
    lappend found [format "required time of the constraints %.3f against %.3f" $required $reference_required]
  }
  return [list $found $timer_gap]
}
