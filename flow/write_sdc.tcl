# Self-contained constraints of the final layout, one mode a session
# Environment: as flow/settings.tcl, with MODE (func or shift). Reads
# constraints/gmc_MODE.sdc on final.odb and writes $BUILD/final_MODE.sdc.

source [file join [file dirname [info script]] settings.tcl]

set mode [env_or MODE func]
if {$mode ni {func shift}} {
  error "write_sdc: MODE must be func or shift, not $mode"
}
set source_file $root_dir/constraints/gmc_$mode.sdc
set output_file $build_dir/final_$mode.sdc

# Slow corner alone, on the extracted wires
# The reference pins and their offsets from the mean are taken as in the final
# timing of the flow and as sign-off takes them: the slow corner alone, the
# tree built, and the constraints read after the slow corner's parasitics.
# With both corners loaded the procedure takes the pin nearest the mean at
# both, which is another register than either corner picks alone.
if {"R" ni $vt_tags} {
  lappend vt_tags R
}
define_corners slow
foreach file [corner_libraries slow] {
  read_liberty -corner slow $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final_slow.spef
set ::clock_tree_built 1
read_sdc $source_file

# Source text as commands
set stream [open $source_file]
set lines [split [string trimright [read $stream]] "\n"]
close $stream
set commands {}
set command ""
foreach line $lines {
  append command $line
  if {![info complete $command]} {
    append command "\n"
    continue
  }
  lappend commands $command
  set command ""
}
if {$command ne ""} {
  error "write_sdc: $source_file ends inside a command"
}

# A reference pin behind a clock gate
# OpenSTA passes no rising edge through a gate whose test input is held at 1,
# so a budget counted from such a pin would be lost there in shift mode. The
# constraints take their pins outside the gates, and the view is written only
# if they did.
proc behind_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return 0
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
  error "write_sdc: the clock path of [get_full_name $pin] has no end"
}

# Objects as SDC
set all_ports [lmap port [get_ports *] { get_full_name $port }]
set bus_widths {}
foreach name $all_ports {
  if {[regexp {^(.*)\[\d+\]$} $name - base]} {
    dict incr bus_widths $base
  }
}

proc object_type {word} {
  if {[regexp {^_[0-9a-f]+_p_(\w+)$} $word - type]} {
    return $type
  }
  return ""
}

# A whole bus is written as base[*], and every other port by its name.
proc port_patterns {names} {
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(.*)\[\d+\]$} $name - base]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [dict get $::bus_widths $base]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  lsort -dictionary $patterns
}

proc collection {objects} {
  set type [object_type [lindex $objects 0]]
  set names [lsort -unique -dictionary [lmap object $objects { get_full_name $object }]]
  set patterns [expr {$type eq "Port" ? [port_patterns $names] : $names}]
  switch $type {
    Port { set query get_ports }
    Pin { set query get_pins }
    Instance { set query get_cells }
    Clock { set query get_clocks }
    default { error "write_sdc: no SDC form for a $type" }
  }
  set text "\[$query {[join $patterns " "]}\]"
  set again [lsort -unique -dictionary [lmap object [uplevel #0 [list subst $text]] { get_full_name $object }]]
  if {$again ne $names} {
    error "write_sdc: $text does not give back the [llength $names] objects it stands for"
  }
  return $text
}

# The words that stand for a value: one collection, or option words with
# objects among them (the output of the reference pin procedure).
proc value_words {value} {
  if {![llength $value]} {
    error "write_sdc: a constraint set matches nothing"
  }
  set types [lsort -unique [lmap word $value { object_type $word }]]
  if {"" ni $types} {
    return [list [collection $value]]
  }
  lmap word $value {
    expr {[object_type $word] eq "" ? $word : [collection [list $word]]}
  }
}

# A variable set from a plain query keeps its query, and one set with a
# filter or a procedure is written out by name.
set variables {}
proc variable_words {name} {
  if {![dict exists $::variables $name]} {
    error "write_sdc: \$$name is used before it is set"
  }
  set expression [dict get $::variables $name]
  if {[regexp {^\[(get_\w+|all_\w+)([^\[\]$]*)\]$} $expression - query arguments] && ![string match "*-filter*" $arguments]} {
    return [list $expression]
  }
  value_words [set ::$name]
}

proc command_text {command} {
  set words {}
  set word ""
  foreach piece [regexp -all -inline {\S+|\s+} [string trim $command]] {
    if {$word eq "" && [string is space $piece]} {
      continue
    }
    append word $piece
    if {![info complete $word]} {
      continue
    }
    if {[regexp {^\{\*\}\$(\w+)$} $word - name]} {
      lappend words {*}[variable_words $name]
    } elseif {[regexp {^\$(\w+)$} $word - name]} {
      set expansion [variable_words $name]
      if {[llength $expansion] != 1} {
        error "write_sdc: \$$name stands for several words, so it needs {*}"
      }
      lappend words {*}$expansion
    } elseif {[string first "\$" $word] >= 0} {
      error "write_sdc: can't expand $word"
    } else {
      lappend words $word
    }
    set word ""
  }

  # Lines of at most about 100 characters, each option beside its value
  set joined {}
  for {set at 0} {$at < [llength $words]} {incr at} {
    set word [lindex $words $at]
    set next [lindex $words $at+1]
    if {[string match -* $word] && $next ne "" && ![string match -* $next] && [string length $next] < 80} {
      set word "$word $next"
      incr at
    }
    lappend joined $word
  }
  set text ""
  set line ""
  foreach word $joined {
    foreach part [split_long $word] {
      if {$line ne "" && [string length "$line $part"] > 100} {
        append text "$line \\\n"
        set line "   "
      }
      set line [expr {$line eq "" ? $part : "$line $part"}]
    }
  }
  append text $line
}

# A long collection is cut between names, inside its braces.
proc split_long {word} {
  if {[string length $word] <= 90 || ![regexp {^(\[get_\w+ \{)(.*)(\}\])$} $word - head names tail]} {
    return [list $word]
  }
  set names [split $names " "]
  lset names 0 "$head[lindex $names 0]"
  lset names end "[lindex $names end]$tail"
  return $names
}

# Written file, kept only once its reference pins are checked
set out [open $output_file.new w]
set first 1
foreach command $commands {
  set trimmed [string trim $command]
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
    puts $out $command
    if {$first} {
      puts $out "# Hand-off view of the final layout, with every name written out\n"
      puts $out "set_units -time ps -capacitance fF"
      set first 0
    }
    continue
  }
  set first 0
  regexp {^\S+} $trimmed name
  if {$name eq "source"} {
    set stream [open [lindex $trimmed end]]
    set procedure [string match "*proc at_mean_arrival*" [read $stream]]
    close $stream
    if {!$procedure} {
      error "write_sdc: only the reference pin procedures may be sourced, not [lindex $trimmed end]"
    }
    puts $out "# Port delays count from the clock arrival at one register clock pin of each clock,"
    puts $out "# the one nearest the mean arrival of its tree at the slow corner of this layout, or,"
    puts $out "# where that one sits behind a clock gate, the register outside the gates nearest it."
    puts $out "# Each delay is moved by that register's offset from the mean on the extracted wires"
    puts $out "# at the slow corner, so that the budgets count from the mean there. We keep"
    puts $out "# -reference_pin rather than a fixed latency, so that every budget moves with the"
    puts $out "# tree at whatever corner and parasitics the reader loads; the offset stays as"
    puts $out "# written, and differs at another corner by the register's own shift against the mean."
    continue
  }
  if {$name eq "proc"} {
    continue
  }
  if {$name eq "set"} {
    if {![regexp {^set\s+(\w+)\s+(.*)$} $trimmed - variable expression]} {
      error "write_sdc: can't read $trimmed"
    }
    if {[dict exists $variables $variable]} {
      error "write_sdc: $variable is set twice in $source_file"
    }
    dict set variables $variable $expression
    continue
  }
  puts $out [command_text $command]
  if {$name eq "create_clock" && [regexp {\-name\s+(\S+)} $trimmed - clock]} {
    puts $out "set_propagated_clock \[get_clocks $clock\]"
  }
}
close $out

# Reference pins
# Before the tree, or with a clock that reaches no register, the procedure gives
# no pin, and the budgets would silently count from the clock port.
dict for {variable expression} $variables {
  if {![string match {*at_mean_arrival*} $expression]} {
    continue
  }
  set value [set ::$variable]
  set at [lsearch -exact $value -reference_pin]
  if {$at < 0} {
    error "write_sdc: $expression gave no reference pin"
  }
  if {[behind_gate [lindex $value $at+1]]} {
    error "write_sdc: $mode [lindex $value 1] reference pin [get_full_name [lindex $value $at+1]] is behind a clock gate"
  }
  puts "write_sdc: $mode [lindex $value 1] reference pin [get_full_name [lindex $value $at+1]]"
}
file rename -force $output_file.new $output_file
puts "write_sdc: wrote $output_file"
