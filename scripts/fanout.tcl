# Flops reached from each enable copy and per-image constant register

set flop_limit 24
set patterns {
  {^en_root_\w+_q}
  {\.en_middle_q}
  {\.en_leaf_q}
  {^u_pass_ctrl\.(map_min|range|recip|step)_q}
  {^u_encode\.(min|range_\w+|recip)_q}
  {^u_verify\.u_dequant\.(offset|step)_q}
}
set sequential_masters {^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)}

# An enable copy is judged by the flops that it holds, through the enable logic.
# A constant feeds arithmetic, where one operand bit reaches every higher sum bit
# whatever the copies, so it is judged by the loads on its own net and behind the
# buffers and inverters on it, which copies made from placement do divide.
set enable_pattern {(^en_root_\w+_q|\.en_middle_q|\.en_leaf_q)}

proc fail {message} {
  puts "fanout: FAIL: $message"
  exit 1
}

if {[info exists ::env(FANOUT_PATTERNS)]} {
  if {[catch {open $::env(FANOUT_PATTERNS)} stream]} {
    fail "can't read $::env(FANOUT_PATTERNS)"
  }
  set patterns {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} {
      lappend patterns $line
    }
  }
  close $stream
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lib_files [glob -nocomplain $lib_dir/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*]
lappend lib_files $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
foreach file $lib_files {
  if {[catch {read_liberty $file} message]} {
    fail "reading $file: $message"
  }
}

# Design
if {[info exists ::env(DEF)]} {
  if {[info commands read_def] eq ""} {
    fail "a DEF needs openroad"
  }
  set design $::env(DEF)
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
  set top [expr {[info exists ::env(TOP)] && $::env(TOP) ne "" ? $::env(TOP) : "gmc"}]
  if {[catch {read_verilog $design} message] || [catch {link_design $top} message]} {
    fail "reading $design: $message"
  }
} else {
  fail "set NETLIST or DEF"
}
puts "fanout: $design"

# Registers to check
set checked {}
set matched [dict create]
foreach pattern $patterns {
  dict set matched $pattern 0
}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if {![regexp $sequential_masters [get_property $cell ref_name]]} {
    continue
  }
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      lappend checked $cell
      dict incr matched $pattern
      break
    }
  }
}
dict for {pattern count} $matched {
  if {$count == 0} {
    fail "pattern $pattern matches no register"
  }
}

# Loads on a net, through the buffers and inverters on it
# A buffer or inverter passes its loads on to the driver, so its own input pin
# is not counted and the pins that it drives are. As in the copy step, a scan
# input and the buffer of a chain's scan output are left out, because the
# stitching order and not the logic puts them there.
proc net_loads {net} {
  set count 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "SI" || [string match scan_out_buffer_* [get_full_name $cell]]} {
      continue
    }
    if {[regexp {^(BUF|INV|HB)} [get_property $cell ref_name]]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $output] {
          incr count [net_loads $next]
        }
      }
    } else {
      incr count
    }
  }
  return $count
}

# Loads of each register
# The walk goes through combinational cells and stops at every timing endpoint.
# Scan data inputs are left out, because the stitching order and not the logic
# puts one flop there.
set results {}
foreach cell $checked {
  set flops [dict create]
  set macros [dict create]
  set ports 0
  set direct 0
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    foreach net [get_nets -quiet -of_objects $output] {
      incr direct [net_loads $net]
    }
    foreach pin [get_fanout -from $output -endpoints_only -flat -trace_arcs all] {
      set pin_name [get_full_name $pin]
      set slash [string last / $pin_name]
      if {$slash < 0} {
        incr ports
        continue
      }
      if {[string range $pin_name [expr {$slash + 1}] end] eq "SI"} {
        continue
      }
      set load [get_cells -of_objects $pin]
      set master [get_property $load ref_name]
      if {[regexp $sequential_masters $master]} {
        dict set flops [get_full_name $load] 1
      } else {
        dict set macros [get_full_name $load] 1
      }
    }
  }
  lappend results [list [dict size $flops] [dict size $macros] $ports $direct [get_full_name $cell]]
}
set results [lsort -integer -decreasing -index 0 $results]

# Report
puts [format "%-8s %-8s %-6s %-7s %-8s %s" flops macros ports direct judged register]
set shown 0
set over 0
set worst_count -1
set worst_name ""
set worst_kind ""
foreach row $results {
  lassign $row flop_count macro_count port_count direct_count name
  if {[regexp $enable_pattern $name]} {
    set kind flops
    set count $flop_count
  } else {
    set kind direct
    set count $direct_count
  }
  if {$count > $worst_count} {
    set worst_count $count
    set worst_name $name
    set worst_kind $kind
  }
  if {$count > $flop_limit} {
    incr over
  }
  if {$count > $flop_limit || $shown < 10} {
    puts [format "%-8d %-8d %-6d %-7d %-8s %s" $flop_count $macro_count $port_count $direct_count $kind $name]
    incr shown
  }
}
puts "fanout: registers by pattern"
dict for {pattern count} $matched {
  puts [format "  %-45s %d" $pattern $count]
}
set verdict [expr {$over == 0 ? "PASS" : "FAIL"}]
puts "fanout: [llength $results] registers, $over over the limit"
puts "fanout: worst $worst_count $worst_kind ($worst_name) (limit $flop_limit) $verdict"
exit [expr {$over == 0 ? 0 : 1}]
