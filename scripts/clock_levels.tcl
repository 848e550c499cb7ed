# pix_clk tree of a routed layout level by level, and the clock paths of its latest
# and earliest sinks

set clock_name pix_clk

proc fail {message} {
  puts "clock_levels: FAIL: $message"
  exit 1
}

foreach name {DEF SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set build_folder [file dirname [file normalize $::env(DEF)]]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$build_folder/final_func.sdc"}]
set spef $::env(SPEF)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach file [list $::env(DEF) $sdc $spef] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Views of the corner, as the layout flow lists them
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(BUILD) $build_folder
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
if {[catch {read_sdc $sdc} message]} {
  fail "reading $sdc: $message"
}
if {[catch {read_spef $spef} message]} {
  fail "reading $spef: $message"
}
set_propagated_clock [all_clocks]
# Arrivals are read pin by pin below, so the timing is brought up to date first.
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "clock_levels: $::env(DEF), $spef, corner $corner"

set root [$block findBTerm $clock_name]
if {$root eq "NULL" || [$root getNet] eq "NULL"} {
  fail "no port $clock_name"
}

proc is_tree_cell {inst} {
  regexp {^(BUF|INV|HB|ICG)} [[$inst getMaster] getName]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc late {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || abs($value) > 1e20} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

# Walk from the port
# Each tree cell is kept with its level (1 is the cell that the port drives),
# its branch (the clock gate above it, if any), its input pin and its parent.
set cells {}
set parent_of [dict create]
set queue [list [list [$root getNet] 0 ungated ""]]
set sinks 0
set sink_level [dict create]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net level branch parent
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set mterm [[$iterm getMTerm] getName]
    if {[is_tree_cell $inst] && $mterm in {A CLK}} {
      set name [$inst getName]
      set own_branch [expr {[string match ICG* [[$inst getMaster] getName]] ? $name : $branch}]
      lappend cells [list $name [expr {$level + 1}] $own_branch $iterm $parent]
      dict set parent_of $name $parent
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend queue [list [$out getNet] [expr {$level + 1}] $own_branch $name]
      }
    } else {
      incr sinks
      dict incr sink_level $level
    }
  }
}
if {[llength $cells] == 0} {
  fail "$clock_name drives no tree cell"
}

# Routed length of every tree net, from the router's own report
set net_names [list [[$root getNet] getName]]
foreach entry $cells {
  set out [output_iterm [$block findInst [lindex $entry 0]]]
  if {$out ne "NULL" && [$out getNet] ne "NULL"} {
    lappend net_names [[$out getNet] getName]
  }
}
set lengths [dict create]
set stream [file tempfile length_file]
close $stream
# The report takes the names without the database's escapes and prints them with.
if {[catch {report_wire_length -net [lmap name $net_names {string map {\\ {}} $name}] -file $length_file} message]} {
  fail "report_wire_length: $message"
}
set stream [open $length_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^drt: (\S+) ([\d.]+) } $line - name length]} {
    dict set lengths $name $length
  }
}
close $stream
file delete $length_file
foreach name $net_names {
  if {![dict exists $lengths $name]} {
    fail "net $name has no routed length"
  }
}

# Delays of each tree cell
# Cell delay is the arrival at its output less the arrival at its input, and
# wire delay the arrival at its input less the arrival at its driver. The port
# has no arrival of its own, so the first wire delay also holds the driving
# cell that the constraints put on the port.
set root_arrival 0.0
set figures [dict create]
foreach entry $cells {
  lassign $entry name level branch input parent
  set inst [$block findInst $name]
  set out [output_iterm $inst]
  set in_arrival [late [sta_pin $input]]
  set out_arrival [late [sta_pin $out]]
  set driver_arrival [expr {$parent eq "" ? $root_arrival : [lindex [dict get $figures $parent] 2]}]
  set fanout 0
  foreach iterm [[$out getNet] getITerms] {
    incr fanout [$iterm isInputSignal]
  }
  set box [$inst getBBox]
  dict set figures $name [list $in_arrival [expr {$out_arrival - $in_arrival}] $out_arrival \
    [expr {$in_arrival - $driver_arrival}] [dict get $lengths [[$out getNet] getName]] $fanout \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Levels
proc mean {values} {
  return [expr {[llength $values] == 0 ? 0.0 : [tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}
puts [format "clock_levels: port net %s, %.1f um" [[$root getNet] getName] [dict get $lengths [[$root getNet] getName]]]
puts [format "%-34s %5s %5s %-24s %7s %8s %8s %8s %8s %8s %8s" branch level cells masters fanout "wire ps" "cell ps" "out min" "out max" "net um" "max um"]
set rows [dict create]
foreach entry $cells {
  lassign $entry name level branch
  dict lappend rows [list $branch $level] $name
}
foreach key [lsort -index 1 -integer [lsort -index 0 [dict keys $rows]]] {
  lassign $key branch level
  set names [dict get $rows $key]
  set masters [dict create]
  foreach name $names {
    dict incr masters [regsub {_ASAP7_75t_\w+$} [[[$block findInst $name] getMaster] getName] {}]
  }
  set values [lmap name $names {dict get $figures $name}]
  set outs [lmap value $values {lindex $value 2}]
  set label [expr {[string length $branch] > 34 ? "...[string range $branch end-30 end]" : $branch}]
  puts [format "%-34s %5d %5d %-24s %7.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $label $level [llength $names] \
    [join [lmap {master count} $masters {format %s:%d $master $count}] ,] \
    [mean [lmap value $values {lindex $value 5}]] [mean [lmap value $values {lindex $value 3}]] \
    [mean [lmap value $values {lindex $value 1}]] [tcl::mathfunc::min {*}$outs] [tcl::mathfunc::max {*}$outs] \
    [mean [lmap value $values {lindex $value 4}]] [tcl::mathfunc::max {*}[lmap value $values {lindex $value 4}]]]
}
puts "clock_levels: $sinks sinks, by the level of their driver: [join [lmap {level count} [lsort -stride 2 -integer $sink_level] {format %d:%d $level $count}] {, }]"

# Clock path of the latest and the earliest sink
set latest ""
set earliest ""
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set arrival [late $pin]
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $pin $arrival]
  }
  if {$earliest eq "" || $arrival < [lindex $earliest 1]} {
    set earliest [list $pin $arrival]
  }
}
foreach {label sink} [list latest $latest earliest $earliest] {
  lassign $sink pin arrival
  set iterm [sta::sta_to_db_pin $pin]
  set driver ""
  foreach load [[$iterm getNet] getITerms] {
    if {[$load isOutputSignal]} {
      set driver [[$load getInst] getName]
    }
  }
  if {$driver eq "" || ![dict exists $figures $driver]} {
    fail "the $label sink [get_full_name $pin] hangs on no tree cell"
  }
  set chain {}
  for {set name $driver} {$name ne ""} {set name [dict get $parent_of $name]} {
    set chain [linsert $chain 0 $name]
  }
  lassign [dict get $figures $driver] - - driver_out
  set box [[$iterm getInst] getBBox]
  puts [format "clock_levels: %s sink %s at %.1f ps, (%.1f, %.1f) um" $label [get_full_name $pin] $arrival \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  puts [format "  %-40s %-14s %8s %8s %8s %8s %7s %7s" cell master "wire ps" "cell ps" "out ps" "net um" "x um" "y um"]
  puts [format "  %-40s %-14s %8s %8s %8.1f %8.1f" $clock_name port "" "" $root_arrival [dict get $lengths [[$root getNet] getName]]]
  foreach name $chain {
    lassign [dict get $figures $name] in cell out wire length fanout x y
    puts [format "  %-40s %-14s %8.1f %8.1f %8.1f %8.1f %7.1f %7.1f" $name \
      [regsub {_ASAP7_75t_\w+$} [[[$block findInst $name] getMaster] getName] {}] $wire $cell $out $length $x $y]
  }
  puts [format "  %-40s %-14s %8.1f" [get_full_name $pin] sink [expr {$arrival - $driver_out}]]
}
exit 0
