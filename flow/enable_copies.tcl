# Loads of the pipeline enable copies and of the per-image constants, given out
# by placed location. Sourced by flow/cts.tcl with the placed design loaded.

set copy_limit 24
set inverter_master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set constant_patterns {
  {^u_pass_ctrl\.(map_min|range|recip|step)_q}
  {^u_encode\.(min|range_\w+|recip)_q}
  {^u_verify\.u_dequant\.(offset|step)_q}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc flops_reached {iterm} {
  set flops {}
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  foreach pin [get_fanout -from [get_pins $name] -endpoints_only -flat -trace_arcs all] {
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || [[$load getMTerm] getName] eq "SI"} {
      continue
    }
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [[[$load getInst] getMaster] getName]]} {
      lappend flops [[$load getInst] getName]
    }
  }
  return [lsort -unique $flops]
}

# Loads of a register
# The walk passes the inverters and buffers that synthesis and placement put
# on the net, and stops at the first other gate. Every load carries its
# polarity against the register's QN, its flops and its place. Scan inputs
# and the buffer of a chain's scan output stay where the stitching put them,
# because a copy shifts another bit than the register that ends the chain.
proc register_loads {register} {
  set loads {}
  set repeaters {}
  set queue [list [list [output_net $register] 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net polarity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [$iterm getInst] eq $register || [[$iterm getMTerm] getName] eq "SI"
          || [string match scan_out_buffer_* [[$iterm getInst] getName]]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set out [output_net $inst]
      # A buffer onto a port is the end of a scan chain, not an enable load.
      if {$out ne "NULL" && [llength [$out getBTerms]] > 0} {
        continue
      }
      if {[regexp {^(INV|BUF)x} $master] && $out ne "NULL" && [llength [$out getBTerms]] == 0} {
        lappend repeaters $inst
        lappend queue [list $out [expr {[string match INV* $master] ? 1 - $polarity : $polarity}]]
        continue
      }
      set box [$inst getBBox]
      lappend loads [list $iterm $polarity [flops_reached $iterm] [$box xCenter] [$box yCenter]]
    }
  }
  return [list $loads $repeaters]
}

# Clusters of loads
# Each driver takes at most copy_limit flops. Loads go to the nearest driver
# with room, the most constrained first, and every driver then moves to the
# centre of its loads; four rounds settle the clusters.
proc cluster_loads {drivers loads} {
  set centres {}
  foreach driver $drivers {
    set box [$driver getBBox]
    lappend centres [list [$box xCenter] [$box yCenter]]
  }
  for {set round 0} {$round < 4} {incr round} {
    set ranked {}
    set index 0
    foreach load $loads {
      lassign $load - - flops x y
      set distances [lsort -real [lmap centre $centres {
        expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}
      }]]
      set regret [expr {[llength $distances] > 1 ? [lindex $distances 1] - [lindex $distances 0] : 0}]
      lappend ranked [list [llength $flops] $regret $index]
      incr index
    }
    set room [lrepeat [llength $drivers] $::copy_limit]
    set members [lrepeat [llength $drivers] {}]
    foreach entry [lsort -real -decreasing -index 1 [lsort -integer -decreasing -index 0 $ranked]] {
      lassign $entry weight - index
      lassign [lindex $loads $index] - - - x y
      set choice -1
      set choice_distance 0
      set spare -1
      for {set driver 0} {$driver < [llength $drivers]} {incr driver} {
        lassign [lindex $centres $driver] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {[lindex $room $driver] >= $weight && ($choice < 0 || $distance < $choice_distance)} {
          set choice $driver
          set choice_distance $distance
        }
        if {$spare < 0 || [lindex $room $driver] > [lindex $room $spare]} {
          set spare $driver
        }
      }
      if {$choice < 0} {
        set choice $spare
      }
      lset room $choice [expr {[lindex $room $choice] - $weight}]
      lset members $choice [concat [lindex $members $choice] $index]
    }
    for {set driver 0} {$driver < [llength $drivers]} {incr driver} {
      set group [lindex $members $driver]
      if {[llength $group] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach index $group {
        set sum_x [expr {$sum_x + [lindex $loads $index 3]}]
        set sum_y [expr {$sum_y + [lindex $loads $index 4]}]
      }
      lset centres $driver [list [expr {round($sum_x / [llength $group])}] [expr {round($sum_y / [llength $group])}]]
    }
  }
  return [list $members $centres]
}

# Rewiring
# A driver takes its loads of polarity 0 on QN and the others behind one
# inverter of its own beside it. The old repeaters go.
proc rewire {drivers loads members centres repeaters} {
  foreach repeater $repeaters {
    foreach iterm [$repeater getITerms] {
      $iterm disconnect
    }
  }
  foreach load $loads {
    [lindex $load 0] disconnect
  }
  foreach repeater $repeaters {
    odb::dbInst_destroy $repeater
  }
  set inverters 0
  foreach driver $drivers group $members centre $centres {
    set qn [output_net $driver]
    if {[llength $group] > 0} {
      lassign $centre x y
      $driver setLocation [expr {$x - [[$driver getMaster] getWidth] / 2}] [expr {$y - [[$driver getMaster] getHeight] / 2}]
    }
    set inverted NULL
    foreach index $group {
      lassign [lindex $loads $index] iterm polarity
      if {$polarity == 0} {
        $iterm connect $qn
        continue
      }
      if {$inverted eq "NULL"} {
        set name "[$driver getName]_inv"
        set inverter [odb::dbInst_create $::block $::inverter_master $name]
        set inverted [odb::dbNet_create $::block ${name}_net]
        [$inverter findITerm A] connect $qn
        [$inverter findITerm Y] connect $inverted
        set box [$driver getBBox]
        $inverter setLocation [$box xMax] [$box yMin]
        $inverter setPlacementStatus PLACED
        incr inverters
      }
      $iterm connect $inverted
    }
  }
  foreach net [$::block getNets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  return $inverters
}

# Loads that reach a common flop stay together, as one unit of the clusters
proc merge_loads {loads} {
  set owner {}
  set units {}
  set index 0
  foreach load $loads {
    set joined {}
    foreach flop [lindex $load 2] {
      if {[dict exists $owner $flop]} {
        lappend joined [dict get $owner $flop]
      }
    }
    set joined [lsort -unique $joined]
    set members [list $index]
    set flops [lindex $load 2]
    foreach unit $joined {
      lappend members {*}[lindex [dict get $units $unit] 0]
      lappend flops {*}[lindex [dict get $units $unit] 2]
      dict unset units $unit
    }
    set flops [lsort -unique $flops]
    foreach flop $flops {
      dict set owner $flop $index
    }
    dict set units $index [list $members {} $flops]
    incr index
  }
  set merged {}
  dict for {key unit} $units {
    set sum_x 0.0
    set sum_y 0.0
    foreach member [lindex $unit 0] {
      set sum_x [expr {$sum_x + [lindex $loads $member 3]}]
      set sum_y [expr {$sum_y + [lindex $loads $member 4]}]
    }
    set count [llength [lindex $unit 0]]
    lappend merged [list {*}$unit [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
  }
  return $merged
}

proc worst_reach {members loads} {
  set worst 0
  foreach group $members {
    set flops {}
    foreach index $group {
      lappend flops {*}[lindex $loads $index 2]
    }
    set worst [expr {max($worst, [llength [lsort -unique $flops]])}]
  }
  return $worst
}

# Enable trees
# Within one unit's tree the copies of a level hold the same value, so their
# loads may move between them. Leaves go first, then the middles, which see
# the leaves at their new places.
set trees {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.en_(leaf|middle)_q\\?\[?(\d*)} [$inst getName] -> prefix level]} {
    dict lappend trees "$prefix $level" $inst
  }
}
foreach level {leaf middle} {
  dict for {key drivers} $trees {
    lassign $key prefix tree_level
    if {$tree_level ne $level || [llength $drivers] < 2} {
      continue
    }
    set loads {}
    set repeaters {}
    set before 0
    foreach driver $drivers {
      lassign [register_loads $driver] own own_repeaters
      set flops {}
      foreach load $own {
        lappend flops {*}[lindex $load 2]
      }
      set before [expr {max($before, [llength [lsort -unique $flops]])}]
      lappend loads {*}$own
      lappend repeaters {*}$own_repeaters
    }
    set units [merge_loads $loads]
    lassign [cluster_loads $drivers $units] unit_members centres
    set members [lmap group $unit_members {
      concat {*}[lmap unit $group {lindex $units $unit 0}]
    }]
    # A packing that leaves a copy over the limit where the RTL's was not is
    # dropped, and the tree keeps the RTL's assignment.
    set after [worst_reach $members $loads]
    if {$after > $::copy_limit && $before <= $::copy_limit} {
      puts [format "enable copies: %-40s %-6s kept as built, a packing by place reached %d flops a copy" $prefix $level $after]
      continue
    }
    set inverters [rewire $drivers $loads $members $centres $repeaters]
    puts [format "enable copies: %-40s %-6s %2d copies, %4d loads, most flops a copy %d before, %d after, %d inverters" \
      $prefix $level [llength $drivers] [llength $loads] $before $after $inverters]
  }
}

# Per-image constants
# A constant register with more than copy_limit loads on its net is copied. Its
# loads are cut in two along the longer side of their spread until each part
# has few enough, and every part past the first gets a copy of the register on
# the same data, clock and scan inputs. A copy shifts the same bit as the
# original in scan mode, so the two stay equal. A constant's operand bit reaches
# every higher sum bit whatever the copies, so the flops it reaches through
# logic are reported and not split.
proc split_loads {loads} {
  if {[llength $loads] <= $::copy_limit} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 3}]
  set ys [lmap load $loads {lindex $load 4}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$span_x >= $span_y ? 3 : 4}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]]
}

set constants {}
foreach register [$block getInsts] {
  foreach pattern $constant_patterns {
    if {[regexp $pattern [$register getName]] && [regexp {^(DFF|SDF)} [[$register getMaster] getName]]} {
      lappend constants [$register getName]
      break
    }
  }
}
set copies 0
set unsplit {}
foreach name $constants {
  set register [$block findInst $name]
  lassign [register_loads $register] loads repeaters
  set parts [split_loads $loads]
  if {[llength $parts] < 2} {
    continue
  }
  set drivers [list $register]
  for {set part 1} {$part < [llength $parts]} {incr part} {
    set copy [odb::dbInst_create $block [$register getMaster] "${name}_copy$part"]
    foreach iterm [$register getITerms] {
      if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    $copy setLocation {*}[$register getLocation]
    $copy setPlacementStatus PLACED
    [$copy findITerm QN] connect [odb::dbNet_create $block "${name}_copy${part}_qn"]
    lappend drivers $copy
    incr copies
  }
  set members {}
  set centres {}
  set ordered {}
  foreach part $parts {
    set group {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $part {
      lappend group [llength $ordered]
      lappend ordered $load
      set sum_x [expr {$sum_x + [lindex $load 3]}]
      set sum_y [expr {$sum_y + [lindex $load 4]}]
    }
    lappend members $group
    lappend centres [list [expr {round($sum_x / [llength $part])}] [expr {round($sum_y / [llength $part])}]]
  }
  rewire $drivers $ordered $members $centres $repeaters
  set reach [worst_reach $members $ordered]
  if {$reach > $copy_limit} {
    lappend unsplit "$name ($reach)"
  }
}
puts "enable copies: $copies copies of per-image constant registers"
if {[llength $unsplit] > 0} {
  puts "enable copies: [llength $unsplit] constant registers still reach more than $copy_limit flops through a single load, such as [lrange $unsplit 0 4]"
}
