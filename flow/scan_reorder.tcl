# Scan chains stitched again by clock leaf, sourced by flow/cts.tcl once the trees stand.
# Writes the chain order to $BUILD/reports/scan_chains.txt.

# Chains stitched by location at placement pass between leaves of the tree at
# random, and each such step in shift mode gets little common clock path and
# needs hold buffers. Here every scan flop, the copies of the constants
# included, is walked leaf by leaf in the order of the tree itself, so that
# most steps stay on one leaf and the others pass between sibling leaves.

source $flow_dir/spare_chains.tcl

# Clock net above a net of the tree
proc clock_parent {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return ""
  }
  set master [[$driver getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$driver findITerm CLK] getNet]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [[$driver findITerm A] getNet]
  }
  error "scan reorder: clock net [$net getName] is driven by [$driver getName] ($master)"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Scan flops by leaf
set leaf_flops {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    error "scan reorder: [$inst getName] has no clock"
  }
  dict lappend leaf_flops [$net getName] $inst
  incr flop_count
}

# Tree above the leaves
# Every net of the tree gets its children, its clock port, and the count and
# coordinate sums of the flops below it, which give the centroid of a branch.
set children {}
set branch {}
set clock_of {}
dict for {leaf flops} $leaf_flops {
  set sum_x 0
  set sum_y 0
  foreach inst $flops {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set net [$block findNet $leaf]
  set path {}
  while {$net ne "" && $net ne "NULL"} {
    set name [$net getName]
    lappend path $name
    if {[dict exists $branch $name]} {
      lassign [dict get $branch $name] count x y
      dict set branch $name [list [expr {$count + [llength $flops]}] [expr {$x + $sum_x}] [expr {$y + $sum_y}]]
    } else {
      dict set branch $name [list [llength $flops] $sum_x $sum_y]
    }
    set parent [clock_parent $net]
    if {$parent ne ""} {
      set parent_name [$parent getName]
      if {![dict exists $children $parent_name] || $name ni [dict get $children $parent_name]} {
        dict lappend children $parent_name $name
      }
    }
    set net $parent
  }
  set root [lindex $path end]
  set ports [[$block findNet $root] getBTerms]
  if {[llength $ports] == 0} {
    error "scan reorder: no clock port above leaf $leaf"
  }
  dict set clock_of $leaf [[lindex $ports 0] getName]
}

# Walk
# From each net the nearest branch or flop is taken next, by its centroid,
# and a branch is walked whole before the next one. The clocks follow each
# other, smallest first, so that one step passes between them.
set position [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin]]
set walk {}

proc walk_net {name} {
  set items {}
  if {[dict exists $::children $name]} {
    foreach child [dict get $::children $name] {
      lassign [dict get $::branch $child] count sum_x sum_y
      lappend items [list net $child [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
  if {[dict exists $::leaf_flops $name]} {
    foreach inst [dict get $::leaf_flops $name] {
      lappend items [list flop $inst {*}[centre $inst]]
    }
  }
  while {[llength $items] > 0} {
    lassign $::position x0 y0
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x0) + abs([lindex $item 3] - $y0)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind what x y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ::walk [list [dict get $::clock_of $name] $name $what]
      set ::position [list $x $y]
    } else {
      walk_net $what
    }
  }
}

set roots {}
dict for {leaf clock} $clock_of {
  dict set roots $clock 0
}
set sizes {}
foreach clock [dict keys $roots] {
  set net [[$block findBTerm $clock] getNet]
  lappend sizes [list [lindex [dict get $branch [$net getName]] 0] [$net getName]]
}
foreach entry [lsort -integer -index 0 $sizes] {
  walk_net [lindex $entry 1]
}
if {[llength $walk] != $flop_count} {
  error "scan reorder: the walk took [llength $walk] of $flop_count scan flops"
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

# A synchronizer's first stage never ends a chain, nor its clock's stretch of
# one, where it would drive a lockup latch beside its second stage. The last
# flop of that clock before it that is neither a first stage nor a spare moves
# in behind it.
set ordered {}
foreach members $chains {
  for {set slot 0} {$slot < [llength $members]} {incr slot} {
    set entry [lindex $members $slot]
    set clock [lindex $entry 0]
    set next [lindex $members [expr {$slot + 1}]]
    if {![regexp {sync1_q} [[lindex $entry 2] getName]] || ($next ne "" && [lindex $next 0] eq $clock)} {
      continue
    }
    set moved 0
    for {set index [expr {$slot - 1}]} {$index >= 0} {incr index -1} {
      set candidate [lindex $members $index]
      if {[lindex $candidate 0] eq $clock && [may_end_chain $candidate]} {
        set members [linsert [lreplace $members $index $index] $slot $candidate]
        set moved 1
        break
      }
    }
    if {!$moved} {
      error "scan reorder: [[lindex $entry 2] getName] ends its clock's flops in a chain, with none to follow it"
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
    incr sum [lindex [centre [lindex $entry 2]] 0]
  }
  lappend by_position [list [expr {$sum / [llength $members]}] $chain]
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

# Chain ends as placement left them
# Each scan input keeps the output net of its port buffer, and each scan
# output keeps its buffer.
set head_net {}
set tail_buffer {}
for {set port 0} {$port < $scan_chain_count} {incr port} {
  set port_net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![regexp {^(BUF|INV)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    error "scan reorder: scan_in\[$port\] does not drive a port buffer alone"
  }
  dict set head_net $port [[[lindex $loads 0] getInst] findITerm Y]
  set buffer [$block findInst "scan_out_buffer_$port"]
  if {$buffer eq "NULL"} {
    error "scan reorder: scan_out_buffer_$port is missing"
  }
  dict set tail_buffer $port $buffer
}
dict for {port iterm} $head_net {
  dict set head_net $port [$iterm getNet]
}

# Old chains off
# The nets that lose a scan load are kept, to find the buffers left without
# any load once the new chains stand.
set touched {}
set lockups_removed 0
foreach entry $walk {
  set si [[lindex $entry 2] findITerm SI]
  if {[$si getNet] ne "NULL"} {
    dict set touched [[$si getNet] getName] 1
  }
  $si disconnect
}
dict for {port buffer} $tail_buffer {
  set input [$buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    dict set touched [[$input getNet] getName] 1
  }
  $input disconnect
}
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      dict set touched [$net getName] 1
    }
    $iterm disconnect
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset touched [$net getName]
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr lockups_removed
}

# Stitch
set lockup_cell [[ord::get_db] findMaster $lockup_master]
set report [open $build_dir/reports/scan_chains.txt w]
set lockups 0
set changes_per_chain {}
set chain 0
foreach members $ordered {
  set port [dict get $port_of $chain]
  set source [dict get $head_net $port]
  set changes 0
  set lines {}
  set previous ""
  foreach entry $members {
    lassign $entry clock leaf inst
    if {$previous ne ""} {
      lassign $previous previous_clock previous_leaf launch
      if {$previous_leaf ne $leaf} {
        incr changes
      }
      if {$previous_clock ne $clock} {
        # Lockup latch, open while the launching clock is low, so the next clock
        # sees the bit half a cycle later and a skew between them cannot race it.
        set name "scan_lockup_leaf_${port}_$lockups"
        set latch [odb::dbInst_create $block $lockup_cell $name]
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect $source
        set source [odb::dbNet_create $block "${name}_q"]
        [$latch findITerm Q] connect $source
        set box [$inst getBBox]
        $latch setLocation [$box xMin] [$box yMin]
        $latch setPlacementStatus PLACED
        lappend lines "  lockup $name on $previous_clock to $clock"
        incr lockups
      }
    }
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
    if {$source eq "NULL"} {
      set source [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $source
    }
    lappend lines "  [$inst getName] $leaf"
    set previous $entry
  }
  set buffer [dict get $tail_buffer $port]
  [$buffer findITerm A] connect $source
  set box [[lindex $members end 2] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]

  puts $report "chain $port length [llength $members] leaf changes $changes scan_in\[$port\] scan_out\[$port\]"
  puts $report [join $lines "\n"]
  dict set changes_per_chain $port $changes
  incr chain
}
close $report

# Buffers left with no load
# A buffer that drove only scan inputs of the old order goes, and so does
# any buffer before it that then drives nothing.
set buffers_removed 0
set pending [dict keys $touched]
while {[llength $pending] > 0} {
  set pending [lassign $pending name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loaded 0
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set loaded 1
    } elseif {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$loaded || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  foreach iterm [$driver getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  incr buffers_removed
  if {$input ne "NULL"} {
    lappend pending [$input getName]
  }
}

set lengths [lmap members $ordered {llength $members}]
puts "scan reorder: $total flops in $scan_chain_count chains of [lsort -integer -unique $lengths], $lockups lockup latches,\
  leaf changes by port [lmap port [lsort -integer [dict keys $changes_per_chain]] {dict get $changes_per_chain $port}]"
puts "scan reorder: $lockups_removed lockup latches and $buffers_removed buffers of the placed chains removed"
