# Hold buffers of a layout by the kind of path they sit on

proc fail {message} {
  puts "hold_buffers: FAIL: $message"
  exit 1
}

if {![info exists ::env(DEF)]} {
  fail "set DEF"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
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
if {[catch {read_def $::env(DEF)} message]} {
  fail "reading $::env(DEF): $message"
}
set block [ord::get_db_block]
puts "hold_buffers: $::env(DEF)"

# Names from an earlier stage, to tell which buffers are new
set earlier {}
if {[info exists ::env(EARLIER)]} {
  if {[catch {open $::env(EARLIER)} stream]} {
    fail "can't read $::env(EARLIER)"
  }
  foreach line [split [read $stream] "\n"] {
    if {[llength $line] >= 1} {
      dict set earlier [lindex $line 0] 1
    }
  }
  close $stream
  if {[dict size $earlier] == 0} {
    fail "$::env(EARLIER) names no buffer"
  }
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Load pins
# The scan ports, scan inputs and lockup latch inputs make up the shift path.
# Any other port is a port path, and any other data pin a functional one. A
# clock pin has no place among the loads of a hold buffer, so it fails.
proc load_class {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  set cell [$master getName]
  if {[$master isBlock]} {
    return functional
  }
  if {$pin eq "CLK" && [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $cell]} {
    return ""
  }
  if {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
    return [expr {$pin eq "SI" ? "scan" : "functional"}]
  }
  if {[regexp {^(DHL|DLL)} $cell] && [string match scan_lockup_* [$inst getName]]} {
    return [expr {$pin eq "D" ? "scan" : ""}]
  }
  return functional
}

proc port_class {bterm} {
  return [expr {[string match scan_out* [$bterm getName]] ? "scan" : "port"}]
}

# Loads reached through repeaters, as a list of classes
proc reached_classes {buffer} {
  set classes {}
  set seen {}
  set queue [list [output_net $buffer]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend classes [port_class $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        lappend queue [output_net $inst]
        continue
      }
      lappend classes [load_class $iterm]
    }
  }
  return $classes
}

# Input port behind the buffer, through repeaters
proc source_port {buffer} {
  set inst $buffer
  for {set depth 0} {$depth < 256} {incr depth} {
    set input ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq ""} {
      return ""
    }
    foreach bterm [$input getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return ""
    }
    set inst $driver
  }
  return ""
}

# Classes
# A buffer fed from a functional input port puts its functional loads on a
# port path. A buffer whose loads fall in more than one class is mixed.
set counts [dict create scan 0 functional 0 port 0 mixed 0]
set new_counts [dict create scan 0 functional 0 port 0 mixed 0]
set unclassified {}
set names {}
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]] || ![is_repeater $inst]} {
    continue
  }
  set classes [reached_classes $inst]
  if {[llength $classes] == 0 || "" in $classes} {
    lappend unclassified [$inst getName]
    continue
  }
  set port [source_port $inst]
  if {$port ne "" && ![string match scan_in* $port]} {
    set classes [lmap class $classes {expr {$class eq "functional" ? "port" : $class}}]
  }
  set classes [lsort -unique $classes]
  set class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed"}]
  dict incr counts $class
  if {[dict size $earlier] > 0 && ![dict exists $earlier [$inst getName]]} {
    dict incr new_counts $class
  }
  lappend names "[$inst getName] $class"
}

if {[info exists ::env(NAMES_OUT)]} {
  set stream [open $::env(NAMES_OUT) w]
  puts $stream [join $names "\n"]
  close $stream
}

# Cells and area, without taps, fillers and decaps
set cells 0
set area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Report
set total 0
foreach class {scan functional port mixed} {
  set count [dict get $counts $class]
  incr total $count
  if {[dict size $earlier] > 0} {
    puts [format "hold_buffers: %-10s %5d (%d new since the earlier stage)" $class $count [dict get $new_counts $class]]
  } else {
    puts [format "hold_buffers: %-10s %5d" $class $count]
  }
}
puts [format "hold_buffers: %-10s %5d" total $total]
puts [format "hold_buffers: standard cells %d, area %.1f um^2" $cells $area]
if {[llength $unclassified] > 0} {
  fail "[llength $unclassified] buffers with no load or a clock pin among their loads, such as [lrange $unclassified 0 4]"
}
exit 0
