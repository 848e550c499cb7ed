# Endpoints under each timing exception of one mode, grouped by register prefix

set path_commands {set_false_path set_multicycle_path set_max_delay set_min_delay}
set held_commands {set_case_analysis set_disable_timing}

proc fail {message} {
  puts "exceptions: FAIL: $message"
  exit 1
}

foreach name {BUILD NETLIST SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set sdc_file $::env(SDC)

# Slow views as the layout flow lists them
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
source $root_dir/flow/settings.tcl
foreach file [corner_libraries slow] {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design gmc

# Exceptions
set stream [open $sdc_file]
set lines [split [read $stream] "\n"]
close $stream
set exceptions {}
set command ""
set number 0
foreach line $lines {
  incr number
  if {$command eq ""} {
    set first $number
  }
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set text [string trim [regsub -all {\\\n\s*} $command " "]]
  set command ""
  regexp {^\S*} $text name
  if {$name in $path_commands || $name in $held_commands} {
    lappend exceptions [list $first $name $text]
  }
}
if {![llength $exceptions]} {
  fail "$sdc_file holds no exception"
}
read_sdc $sdc_file

proc prefix {name} {
  if {[regexp {^([^./]+)[.]} $name - top]} {
    return "$top.*"
  }
  regsub {/[^/]*$} $name "" name
  regsub {\$.*$} $name "" name
  regsub {\[\d+\]$} $name "" name
  return "$name*"
}

# Each word of a command, with the queries among them run
proc command_words {text} {
  set words {}
  set word ""
  foreach piece [regexp -all -inline {\S+|\s+} [string trim $text]] {
    if {$word eq "" && [string is space $piece]} {
      continue
    }
    append word $piece
    if {![info complete $word]} {
      continue
    }
    lappend words [expr {[string index $word 0] eq "\[" ? [uplevel #0 [list subst $word]] : $word}]
    set word ""
  }
  return $words
}

proc endpoint_names {paths} {
  lsort -unique [lmap path $paths { get_full_name [$path pin] }]
}

# Endpoints under each exception
# A path exception covers the endpoints of the paths that its -from, -through
# and -to pick out, timed or cut, with every constraint of the mode in force
# (a reset port has no arrival but the one its set_max_delay gives). Case
# analysis and disabled arcs cover every endpoint in the fanout of the pins
# they hold, counted with that one constraint lifted.
set mode [regsub {^final_} [file rootname [file tail $sdc_file]] ""]
puts [format "%-6s %5s %-70s %9s  %s" mode line exception endpoints "by prefix"]
set total 0
set under_paths {}
foreach exception $exceptions {
  lassign $exception line name text
  set arguments [command_words [string range $text [string length $name] end]]
  if {$name in $path_commands} {
    set filter {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
      set word [lindex $arguments $at]
      if {[regexp {^-(from|to|through|rise_from|fall_from|rise_to|fall_to)$} $word]} {
        lappend filter $word [lindex $arguments [incr at]]
      }
    }
    set paths [find_timing_paths -path_delay min_max -unconstrained {*}$filter -group_path_count 10000000 -endpoint_path_count 1]
    set ends [endpoint_names $paths]
    lappend under_paths {*}$ends
  } else {
    set held [lindex $arguments end]
    if {$name eq "set_case_analysis"} {
      unset_case_analysis $held
      set ends [lsort -unique [lmap pin [get_fanout -from $held -endpoints_only -flat] { get_full_name $pin }]]
      set_case_analysis [lindex $arguments 0] $held
    } else {
      set ends [lsort -unique [lmap pin [get_fanout -from $held -endpoints_only -flat] { get_full_name $pin }]]
    }
  }
  if {![llength $ends]} {
    puts "exceptions: line $line covers no endpoint: $text"
  }
  set groups {}
  foreach end $ends {
    dict incr groups [prefix $end]
  }
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $groups]
  set shown [join [lmap {group count} $ranked { string cat "$group $count" }] ", "]
  puts [format "%-6s %5d %-70s %9d  %s" $mode $line [string range $text 0 69] [llength $ends] $shown]
  if {$name in $path_commands} {
    incr total [llength $ends]
  }
}
puts "exceptions: [llength $exceptions] exceptions, $total endpoints under the path exceptions, [llength [lsort -unique $under_paths]] of them apart"
