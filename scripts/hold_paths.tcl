# Hold buffers by the paths they serve: clock relation, skew and the delay they add

proc fail {message} {
  puts "hold_paths: FAIL: $message"
  exit 1
}

foreach name {DEF SDC NAMES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
foreach file [concat $::env(DEF) $spef $::env(SDC) $::env(NAMES)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "fast"}]
set group_rows [expr {[info exists ::env(GROUPS)] ? $::env(GROUPS) : 8}]
set margin [expr {[info exists ::env(MARGIN)] ? $::env(MARGIN) : 15.0}]

# Buffer classes, as hold_buffers.tcl writes them with NAMES_OUT
set buffer_class [dict create]
set stream [open $::env(NAMES)]
foreach line [split [read $stream] "\n"] {
  if {[llength $line] == 0} {
    continue
  }
  if {[llength $line] != 2 || [lindex $line 1] ni {scan functional port mixed}} {
    fail "$::env(NAMES): can't read \"$line\""
  }
  dict set buffer_class [lindex $line 0] [lindex $line 1]
}
close $stream
if {[dict size $buffer_class] == 0} {
  fail "$::env(NAMES) names no buffer"
}

# Views of the corner, as the layout flow lists them
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(BUILD) [file dirname [file normalize $::env(DEF)]]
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
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}

# Parasitics
# Without SPEF they are estimated from placement with the tree stage's wire
# values, close to what that stage's hold repair saw.
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "reading $spef: $message"
  }
  set parasitics "extracted"
} else {
  set_wire_values
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "hold_paths: $::env(DEF), $::env(SDC), corner $corner, parasitics $parasitics"

dict for {name class} $buffer_class {
  if {[$block findInst $name] eq "NULL"} {
    fail "$::env(NAMES) names $name, which the layout does not hold"
  }
}

# Clock path of a register clock pin, leaf driver first
# A clock gate is passed through its CLK pin, a buffer or inverter through A.
# The path above each net is kept, because the upper nets are shared widely.
set chain_of_net [dict create]
proc net_chain {net} {
  set name [get_full_name $net]
  if {[dict exists $::chain_of_net $name]} {
    return [dict get $::chain_of_net $name]
  }
  set chain {}
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set chain [list [list [get_full_name $cell] [get_full_name $driver]]]
    if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
      set input [get_pins -quiet -of_objects $cell -filter [expr {[string match ICG* $master] ? "name == CLK" : "name == A"}]]
      set upper [expr {[llength $input] == 1 ? [get_nets -quiet -of_objects $input] : ""}]
      if {$upper ne ""} {
        lappend chain {*}[net_chain $upper]
      }
    }
  }
  dict set ::chain_of_net $name $chain
  return $chain
}

proc clock_chain {pin} {
  set net [get_nets -quiet -of_objects $pin]
  return [expr {$net eq "" ? {} : [net_chain $net]}]
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc centre {inst} {
  return [box_centre [$inst getBBox]]
}

proc port_centre {name} {
  return [box_centre [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]]
}

# Group of a start or end point: the instance path of a register, the bus of a port
proc point_group {name} {
  set dot [string last . [regsub -all {\\} $name {}]]
  if {$dot > 0} {
    return [string range [regsub -all {\\} $name {}] 0 [expr {$dot - 1}]]
  }
  return [regsub {(\[\d+\])?(\$.*)?(/\w+)?$} $name {}]
}

proc median {values} {
  if {[llength $values] == 0} {
    return nan
  }
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Worst hold path of every endpoint
set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  fail "no hold path is timed"
}
puts "hold_paths: [llength $paths] endpoints timed for hold"

# Paths through hold buffers
# The buffers' own share of the data path is the arrival at the output of the
# last buffer of each run less the arrival at the input of its first, so the
# wire that leads to the run is left to the path. Skew is the capture clock's
# late arrival less the launch clock's early one (for a port, the arrival that
# its input delay gives), less the pessimism of their common clock path.
set found {}
foreach path $paths {
  set points [get_property $path points]
  set buffers {}
  set added 0.0
  set run_start ""
  set last_arrival ""
  foreach point $points {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set pin_name [get_full_name $pin]
    set inst_name [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
    if {[dict exists $buffer_class $inst_name]} {
      if {$run_start eq ""} {
        set run_start $arrival
      }
      if {[get_property $pin direction] eq "output"} {
        if {$inst_name ni $buffers} {
          lappend buffers $inst_name
        }
        set last_arrival $arrival
      }
    } elseif {$run_start ne ""} {
      set added [expr {$added + $last_arrival - $run_start}]
      set run_start ""
    }
  }
  if {[llength $buffers] == 0} {
    continue
  }
  lappend found [list [get_property $path slack] $added [get_property $path startpoint] [get_property $path endpoint] \
    [get_property $path endpoint_clock_pin] [get_property [lindex $points 0] arrival] $buffers]
}

# Clock arrivals are read only once every path is taken apart, because the
# timer may drop the paths that it found when it answers a query on a pin.
set rows {}
set owner [dict create]
foreach entry $found {
  lassign $entry slack added start end capture first_arrival buffers
  if {[get_property $end is_port]} {
    set end_xy [port_centre [get_full_name $end]]
  } else {
    set end_xy [centre [[sta::sta_to_db_pin $end] getInst]]
  }
  set capture_chain [clock_chain $capture]
  set capture_late [get_property $capture arrival_max_rise]

  if {[get_property $start is_port]} {
    set start_name [get_full_name $start]
    set launch_time $first_arrival
    set launch_chain {}
    set start_xy [port_centre $start_name]
  } else {
    set start_cell [get_cells -of_objects $start]
    set start_name [get_full_name $start_cell]
    set launch [get_pins -quiet -of_objects $start_cell -filter "name == CLK"]
    if {[llength $launch] != 1} {
      fail "start point [get_full_name $start] has no single clock pin"
    }
    set launch_time [get_property $launch arrival_min_rise]
    set launch_chain [clock_chain $launch]
    set start_xy [centre [[sta::sta_to_db_pin $start] getInst]]
  }

  set relation none
  set pessimism 0.0
  if {[llength $launch_chain] == 0} {
    set relation port
  } else {
    set launch_drivers [lmap entry $launch_chain {lindex $entry 0}]
    set level 0
    foreach entry $capture_chain {
      lassign $entry common_cell common_pin
      if {$common_cell in $launch_drivers} {
        set relation [expr {$level >= 3 ? "3+" : $level}]
        set common [get_pins $common_pin]
        set pessimism [expr {[get_property $common arrival_max_rise] - [get_property $common arrival_min_rise]}]
        break
      }
      incr level
    }
  }
  set skew [expr {$capture_late - $launch_time - $pessimism}]
  lassign $start_xy start_x start_y
  lassign $end_xy end_x end_y
  set distance [expr {abs($end_x - $start_x) + abs($end_y - $start_y)}]
  set index [llength $rows]
  lappend rows [list $slack $added $skew $relation $distance $start_name [get_full_name $end] $buffers]
  if {$slack - $added >= $margin} {
    continue
  }
  foreach buffer $buffers {
    if {![dict exists $owner $buffer] || $slack - $added < [lindex $rows [dict get $owner $buffer] 0] - [lindex $rows [dict get $owner $buffer] 1]} {
      dict set owner $buffer $index
    }
  }
}

# A buffer counts for this mode only on a path that would come within the
# margin (15 ps, the tree stage's, unless MARGIN says otherwise) without its
# hold buffers, and then once, on the worst such path. A path takes the class
# that most of its buffers have.
set path_buffers [dict create]
dict for {buffer index} $owner {
  dict lappend path_buffers $index $buffer
}

if {[info exists ::env(OUT)] && $::env(OUT) ne ""} {
  set out [open $::env(OUT) w]
  puts $out "slack_ps\tbuffer_delay_ps\tskew_ps\tcommon_level\tdistance_um\tbuffers\tclass\tstart\tend\tbuffer_names"
}
set by_class [dict create]
foreach index [dict keys $path_buffers] {
  lassign [lindex $rows $index] slack added skew relation distance start end
  set own [dict get $path_buffers $index]
  set counts [dict create]
  foreach buffer $own {
    dict incr counts [dict get $buffer_class $buffer]
  }
  set class [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  dict lappend by_class $class [list $slack $added $skew $relation $distance $start $end $own]
  if {[info exists out]} {
    puts $out [format "%.1f\t%.1f\t%.1f\t%s\t%.1f\t%d\t%s\t%s\t%s\t%s" $slack $added $skew $relation $distance [llength $own] $class $start $end [join $own ,]]
  }
}
if {[info exists out]} {
  close $out
}

# Report
proc table_row {label entries} {
  set buffers 0
  set xs {}
  set ys {}
  foreach entry $entries {
    foreach buffer [lindex $entry 7] {
      lassign [centre [$::block findInst $buffer]] x y
      lappend xs $x
      lappend ys $y
      incr buffers
    }
  }
  set slacks [lmap entry $entries {lindex $entry 0}]
  set added [lmap entry $entries {lindex $entry 1}]
  set skews [lmap entry $entries {lindex $entry 2}]
  set before [lmap entry $entries {expr {[lindex $entry 0] - [lindex $entry 1]}}]
  set distances [lmap entry $entries {lindex $entry 4}]
  puts [format "  %-52s %5d %5d %7.1f %7.1f %7.1f %7.1f %7.1f %6.1f %6.1f" $label [llength $entries] $buffers \
    [median $slacks] [median $added] [median $before] [median $skews] [median $distances] \
    [expr {[tcl::mathop::+ 0.0 {*}$xs] / $buffers}] [expr {[tcl::mathop::+ 0.0 {*}$ys] / $buffers}]]
}
proc table_head {label} {
  puts [format "  %-52s %5s %5s %7s %7s %7s %7s %7s %6s %6s" $label ends bufs slack added before skew dist_um x_um y_um]
}

set on_path [dict create]
dict for {buffer class} $buffer_class {
  dict incr on_path $class 0
  if {[dict exists $owner $buffer]} {
    dict incr on_path $class
  }
}

# Buffers that no path of this mode needs, for the next run
if {[info exists ::env(REST)] && $::env(REST) ne ""} {
  set stream [open $::env(REST) w]
  dict for {buffer class} $buffer_class {
    if {![dict exists $owner $buffer]} {
      puts $stream "$buffer $class"
    }
  }
  close $stream
}

puts "hold_paths: medians of each group; slack, added delay, slack without the buffers and skew in ps; margin $margin ps"
foreach class {scan functional port mixed} {
  set total [llength [dict keys [dict filter $buffer_class value $class]]]
  set on_paths [expr {[dict exists $on_path $class] ? [dict get $on_path $class] : 0}]
  puts "hold_paths: $class: $total buffers, $on_paths on an endpoint's worst hold path that needs them in this mode"
  if {![dict exists $by_class $class]} {
    continue
  }
  set entries [dict get $by_class $class]
  table_head "by common clock level (0 is the same leaf)"
  foreach relation {0 1 2 3+ port none} {
    set subset [lsearch -all -inline -index 3 $entries $relation]
    if {[llength $subset] > 0} {
      table_row "level $relation" $subset
    }
  }
  table_row "all" $entries
  set pairs [dict create]
  foreach entry $entries {
    dict lappend pairs "[point_group [lindex $entry 5]] -> [point_group [lindex $entry 6]]" $entry
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {pair subset} $pairs {
    list $pair [tcl::mathop::+ 0 {*}[lmap entry $subset {llength [lindex $entry 7]}]]
  }]]
  table_head "by start and end group"
  foreach item [lrange $ranked 0 [expr {$group_rows - 1}]] {
    table_row [lindex $item 0] [dict get $pairs [lindex $item 0]]
  }
}
exit 0
