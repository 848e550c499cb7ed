# What SLVT alone would buy on a finished layout: cells on the worst paths of the
# failing pixel-clock endpoints become their SLVT twins (same footprint and pins,
# so no wire moves), round after round, until setup is met or a round gains
# nothing. Timed at the slow corner for setup and the fast one for hold, in the
# timer, on the layout's netlist and parasitics. No layout is changed: this only
# sizes the SLVT share that the fix would take, for the plan of a faster grade.
# Environment: NETLIST, SPEF_SLOW, SPEF_FAST, SDC, ROUNDS (default 12).

proc fail {message} {
  puts "slvt_whatif: FAIL: $message"
  exit 1
}
foreach name {NETLIST SPEF_SLOW SPEF_FAST SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or not readable"
  }
}
set rounds [expr {[info exists ::env(ROUNDS)] ? $::env(ROUNDS) : 12}]

if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
}
set root_dir [file dirname [file dirname [file normalize [info script]]]]
set ::env(NETLIST) [file normalize $::env(NETLIST)]
source $root_dir/flow/settings.tcl
foreach tag {SL R} {
  if {$tag ni $vt_tags} {
    lappend vt_tags $tag
  }
}
define_corners slow fast
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_verilog $::env(NETLIST)
link_design gmc
read_sdc $::env(SDC)
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

proc cell_count {} {
  set total 0
  set slvt 0
  foreach cell [get_cells *] {
    set ref [get_property $cell ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $ref]} {
      continue
    }
    incr total
    if {[string match *_ASAP7_75t_SL $ref]} {
      incr slvt
    }
  }
  return [list $total $slvt]
}

proc status {label} {
  lassign [cell_count] total slvt
  puts [format "slvt_whatif: %-9s setup WNS %s ps TNS %s ps (worst corner), hold WNS %s ps (worst corner), SLVT %d of %d cells (%.2f%%)" \
    $label [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::total_negative_slack_cmd max] 1] \
    [sta::format_time [sta::worst_slack_cmd min] 1] \
    $slvt $total [expr {100.0 * $slvt / $total}]]
}

status before
set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  if {[llength $paths] == 0} {
    break
  }
  set names [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match *_ASAP7_75t_L $ref] && ![string match ICG* $ref]} {
        dict set names [get_full_name $cell] $ref
      }
    }
  }
  set count 0
  dict for {name ref} $names {
    set twin [regsub {_L$} $ref _SL]
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
      continue
    }
    replace_cell [get_cells $name] $twin
    incr count
  }
  incr swapped $count
  status "round $round"
  if {$count == 0} {
    break
  }
}
puts "slvt_whatif: $swapped cells swapped"
report_checks -path_delay max -corner slow -group_path_count 10 -format end
report_checks -path_delay min -corner fast -group_path_count 10 -format end
