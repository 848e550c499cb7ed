# Loads, placed span and worst slack of per-image constant registers

set default_pattern {^u_encode\.recip_q\[\d+\]}

proc fail {message} {
  puts "constant_loads: FAIL: $message"
  exit 1
}

foreach name {DEF SPEF SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DEF) $::env(SPEF) $::env(SDC)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
set pattern [expr {[info exists ::env(REGISTERS)] ? $::env(REGISTERS) : $default_pattern}]
set detail [expr {[info exists ::env(DETAIL)] ? $::env(DETAIL) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]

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
if {[catch {read_sdc $::env(SDC)} message] || [catch {read_spef $::env(SPEF)} message]} {
  fail "reading the constraints or parasitics: $message"
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "constant_loads: $::env(DEF), registers $pattern, corner $corner"

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driver of a net, by instance or port name
proc output_iterm_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [string map {\\ {}} [[$iterm getInst] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return none
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc short_master {inst} {
  return [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
}

# Registers, copies included
set registers {}
foreach inst [$block getInsts] {
  if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
    lappend registers $inst
  }
}
if {[llength $registers] == 0} {
  fail "no register matches $pattern"
}

# Loads of each register
# Own loads are the input pins on the register's net. Gate loads are found
# through the buffers and inverters on it, as the layout's copy step walks
# them, leaving out scan inputs. Flops are those reached through any logic.
set rows {}
foreach register [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $registers] {
  set out [output_iterm $register]
  set net [$out getNet]
  if {$net eq "NULL"} {
    fail "[$register getName] drives no net"
  }
  lassign [centre $register] x0 y0
  set own 0
  set gates {}
  set nets [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$current eq $net} {
        incr own
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        continue
      }
      set load_out [output_iterm $inst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && $load_out ne "NULL" && [$load_out getNet] ne "NULL"
          && [llength [[$load_out getNet] getBTerms]] == 0} {
        lappend nets [$load_out getNet]
        lappend queue [$load_out getNet]
        continue
      }
      lappend gates $iterm
    }
  }

  # Span of the driver and every pin it reaches through repeaters
  set xs [list $x0]
  set ys [list $y0]
  set farthest 0.0
  set masters [dict create]
  set flops [dict create]
  foreach iterm $gates {
    lassign [centre [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    set farthest [expr {max($farthest, abs($x - $x0) + abs($y - $y0))}]
    dict incr masters [short_master [$iterm getInst]]
    foreach pin [get_fanout -from [sta_pin $iterm] -endpoints_only -flat -trace_arcs all] {
      set load [sta::sta_to_db_pin $pin]
      if {$load ne "NULL" && [[$load getMTerm] getName] ne "SI" && [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$load getInst] getMaster] getName]]} {
        dict set flops [[$load getInst] getName] 1
      }
    }
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set slack [get_property [sta_pin $out] slack_max]
  lappend rows [list [$register getName] $x0 $y0 $own [llength $gates] [dict size $flops] \
    [format %.1f,%.1f-%.1f,%.1f [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] \
    [expr {$width + $height}] $farthest $slack [lmap {master count} $masters {format %s:%d $master $count}] $nets $gates]
}

# Routed length of each register's nets, from the router's own report
set names {}
foreach row $rows {
  foreach net [lindex $row 11] {
    lappend names [$net getName]
  }
}
set stream [file tempfile length_file]
close $stream
if {[catch {report_wire_length -net [lmap name $names {string map {\\ {}} $name}] -file $length_file} message]} {
  fail "report_wire_length: $message"
}
set lengths [dict create]
set stream [open $length_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^drt: (\S+) ([\d.]+) } $line - name length]} {
    dict set lengths $name $length
  }
}
close $stream
file delete $length_file

# Report
puts [format "%-40s %13s %4s %5s %5s %-27s %7s %8s %7s %8s  %s" register "x, y um" own gates flops "box um" "hpwl um" "far um" "wire um" "slack ps" "gate masters"]
foreach row $rows {
  lassign $row name x y own gate_count flop_count box hpwl farthest slack masters nets
  set wire 0.0
  foreach net $nets {
    if {![dict exists $lengths [$net getName]]} {
      fail "net [$net getName] has no routed length"
    }
    set wire [expr {$wire + [dict get $lengths [$net getName]]}]
  }
  puts [format "%-40s %6.1f,%6.1f %4d %5d %5d %-27s %7.1f %8.1f %7.1f %8.1f  %s" [string map {\\ {}} $name] $x $y $own \
    $gate_count $flop_count $box $hpwl $farthest $wire $slack [join $masters ,]]
}

# Gates of one register, with what else they take in
if {$detail ne ""} {
  foreach row $rows {
    if {![regexp $detail [string map {\\ {}} [lindex $row 0]]]} {
      continue
    }
    puts "constant_loads: gates of [string map {\\ {}} [lindex $row 0]]"
    foreach iterm [lindex $row 12] {
      set inst [$iterm getInst]
      lassign [centre $inst] x y
      set others {}
      foreach input [$inst getITerms] {
        if {![$input isInputSignal] || $input eq $iterm || [$input getNet] eq "NULL"} {
          continue
        }
        set driver [output_iterm_of [$input getNet]]
        lappend others "[[$input getMTerm] getName]<-$driver"
      }
      set out [output_iterm $inst]
      set flops [dict create]
      foreach pin [get_fanout -from [sta_pin $iterm] -endpoints_only -flat -trace_arcs all] {
        set load [sta::sta_to_db_pin $pin]
        if {$load ne "NULL" && [[$load getMTerm] getName] ne "SI"} {
          dict set flops [string map {\\ {}} [[$load getInst] getName]] 1
        }
      }
      puts [format "  %-12s %-4s %-10s %6.1f %6.1f  %3d flops, first %s; other inputs %s" [$inst getName] \
        [[$iterm getMTerm] getName] [short_master $inst] $x $y [dict size $flops] [lindex [dict keys $flops] 0] [join $others {, }]]
    }
  }
}
exit 0
