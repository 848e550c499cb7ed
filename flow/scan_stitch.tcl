# Scan chains by location, sourced by flow/place.tcl after global placement.
# Writes the chain order to $BUILD/reports/scan_chains.txt.

set block [ord::get_db_block]
source $flow_dir/spare_chains.tcl

# Clock root of a net: back through buffers, inverters and clock gates to a port
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set clock_pin [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Scan flops by clock, whatever size placement gave them
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  dict lappend domains $root $inst
}

# Order
# Each clock's flops are walked in vertical strips, up one strip and down the
# next, and the clocks follow each other, smallest first. Cutting that walk
# into equal parts gives compact chains, and only a chain that spans two
# clocks needs a lockup latch.
set core [$block getCoreArea]
set strip_width [expr {[$core dx] / ($scan_chain_count * 4)}]
set walk {}
set sizes [lmap root [dict keys $domains] {list [llength [dict get $domains $root]] $root}]
foreach root [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}] {
  set keyed {}
  foreach inst [dict get $domains $root] {
    set box [$inst getBBox]
    set strip [expr {([$box xCenter] - [$core xMin]) / $strip_width}]
    set height [$box yCenter]
    if {$strip % 2} {
      set height [expr {-$height}]
    }
    lappend keyed [list $strip $height $inst]
  }
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend walk [list $root [lindex $entry 2]]
  }
}

# Chains of equal length, within one flop, with the spare pairs whole
set walk [pair_spares $walk]
set total [llength $walk]
set lengths {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend lengths [expr {$total / $scan_chain_count + ($chain < $total % $scan_chain_count ? 1 : 0)}]
}
set walk [spare_safe_cuts $walk $lengths]
set chains {}
set start 0
foreach length $lengths {
  lappend chains [lrange $walk $start [expr {$start + $length - 1}]]
  incr start $length
}

# A synchronizer's first stage never ends a chain: the last flop of that
# clock that is neither one nor a spare takes its place.
set ordered {}
foreach members $chains {
  set last [expr {[llength $members] - 1}]
  if {[regexp {sync1_q} [[lindex $members end 1] getName]]} {
    set root [lindex $members end 0]
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
      set entry [lindex $members $index]
      if {[lindex $entry 0] eq $root && [may_end_chain $entry]} {
        set members [concat [lreplace $members $index $index] [list $entry]]
        break
      }
    }
  }
  lappend ordered $members
}

# Ports: chains are given to the scan port pairs from west to east
set by_position {}
set chain 0
foreach members $ordered {
  set sum 0
  foreach entry $members {
    incr sum [[[lindex $entry 1] getBBox] xCenter]
  }
  lappend by_position [list [expr {$sum / max(1, [llength $members])}] $chain]
  incr chain
}
set port_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pin [lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0]
  lappend port_pins [list [[$pin getBBox] xCenter] $chain]
}
set port_of {}
foreach chain_entry [lsort -integer -index 0 $by_position] port_entry [lsort -integer -index 0 $port_pins] {
  dict set port_of [lindex $chain_entry 1] [lindex $port_entry 1]
}

# Stitch
set lockup_cell [[ord::get_db] findMaster $lockup_master]
set buffer_cell [[ord::get_db] findMaster $scan_buffer_master]
set report [open $build_dir/reports/scan_chains.txt w]
set lockups 0
set chain 0
foreach members $ordered {
  set port [dict get $port_of $chain]
  set scan_in [[$block findBTerm "scan_in\[$port\]"] getNet]
  set scan_out [[$block findBTerm "scan_out\[$port\]"] getNet]
  puts $report "chain $port length [llength $members] scan_in\[$port\] scan_out\[$port\]"

  set source $scan_in
  set previous ""
  foreach entry $members {
    lassign $entry root inst
    if {$previous ne "" && [lindex $previous 0] ne $root} {
      # Lockup latch, open while the launching clock is low, so the next clock
      # sees the bit half a cycle later and a skew between them cannot race it.
      set launch [lindex $previous 1]
      set name "scan_lockup_${port}_$lockups"
      set latch [odb::dbInst_create $block $lockup_cell $name]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm D] connect $source
      set source [odb::dbNet_create $block "${name}_q"]
      [$latch findITerm Q] connect $source
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "  lockup $name on [lindex $previous 0] to $root"
      incr lockups
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    puts $report "  [$inst getName] $root"
    set previous $entry
  }

  # The scan output is tied low in the netlist: its driver now takes the
  # last flop, through a buffer that keeps the port load off that flop.
  foreach iterm [$scan_out getITerms] {
    if {[$iterm isInputSignal]} {
      error "scan stitch: the net of scan_out\[$port\] also feeds [[$iterm getInst] getName]"
    }
  }
  foreach iterm [$scan_out getITerms] {
    set driver [$iterm getInst]
    foreach pin [$driver getITerms] {
      set net [$pin getNet]
      if {$net eq "NULL"} {
        continue
      }
      $pin disconnect
      if {$net ne $scan_out && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block $buffer_cell "scan_out_buffer_$port"]
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $scan_out
  set box [[lindex $members end 1] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr chain
}
close $report

# Drivers left with no load once the scan outputs were rewired
# The spare tie cells are dont_touch and stay, the high one with its output open.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match TIE* $master] || [$inst isDoNotTouch]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {!$used} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        $iterm disconnect
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }
}

set lengths [lmap members $ordered {llength $members}]
puts "scan stitch: [llength $walk] flops in $scan_chain_count chains of [lsort -integer -unique $lengths], $lockups lockup latches, clocks [dict keys $domains]"
