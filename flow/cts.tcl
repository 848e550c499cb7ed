# Clock trees of gmc and gmc3, then timing repair at both corners.
# Environment: as flow/settings.tcl. Reads $BUILD/place.odb, writes cts.odb and cts.def.

source [file join [file dirname [info script]] settings.tcl]
open_stage place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $build_dir/reports

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Enable copies by location
source $flow_dir/enable_copies.tcl
detailed_placement
global_connect

# Clock wires
# The platform's clock estimate is 51 ohm/um, far above the upper layers that
# the trees use, so the trees are sized for M5.
set_wire_rc -clock -layer M5

# Clock source of a net: the port behind it and the clock gate passed, if any
proc clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gate]
}

# Sink centroid
set pix_net [[$block findBTerm pix_clk] getNet]
set sum_x 0.0
set sum_y 0.0
set sink_count 0
foreach pin [all_registers -clock pix_clk -clock_pins] {
  set box [[[sta::sta_to_db_pin $pin] getInst] getBBox]
  set sum_x [expr {$sum_x + [$box xCenter]}]
  set sum_y [expr {$sum_y + [$box yCenter]}]
  incr sink_count
}
set centre_x [um [expr {$sum_x / $sink_count}]]
set centre_y [um [expr {$sum_y / $sink_count}]]

# Macro clock gates
# Each macro is clocked through its own clock gate, opened by its access. The
# gate is the macro's leaf: its clock input leaves its net here, so that the
# tree builder sees neither the gate nor the macro, and joins the input net of
# the nearest leaf of the same group once the tree stands. Built by the tree
# builder, the gate would get a tree of its own clocked well ahead of the
# flops, and an ICGx1 alone on the macro pin would put the macro sinks about
# 100 ps past the others.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate ""
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "cts: the clock of [$inst getName] comes from no clock gate of its own"
  }
  set clock [$gate findITerm CLK]
  lappend macro_gates [list $gate $pin [clock_source [$clock getNet]]]
  $clock disconnect
}
set macro_gate_names [lmap entry $macro_gates {[lindex $entry 0] getName}]
puts "cts: [llength $macro_gates] macro clock gates set aside"

# Pixel clock trunk
# pix_clk enters at the south-west corner. A chain of BUFx12 runs north from
# the pin and then east to the sink centroid, at most trunk_step apart, and
# the last one drives the tap net from which the tree grows. At the slow
# corner a BUFx12 with 80 um of M6 behind it takes about 43 ps, so gmc3's
# trunk of about 158 um is about 20 ps faster in two such steps than in
# three shorter ones. gmc's trunk of 142 um has two buffers either way.
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set trunk_step 80.0
set core [$block getCoreArea]
set pin_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set start_x [um [$pin_box xCenter]]
set start_y [um [$core yMin]]
set rise [expr {abs($centre_y - $start_y)}]
set trunk_length [expr {$rise + abs($centre_x - $start_x)}]
set trunk_count [expr {max(1, int(ceil($trunk_length / $trunk_step)))}]
set step [expr {$trunk_length / $trunk_count}]

proc trunk_buffer {name x y input output} {
  set buffer [odb::dbInst_create $::block $::trunk_master $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
}

set sinks [$pix_net getITerms]
set trunk_nets [list $pix_net]
for {set index 1} {$index <= $trunk_count} {incr index} {
  set distance [expr {$index * $step}]
  if {$distance <= $rise} {
    set x $start_x
    set y [expr {$start_y + $distance}]
  } else {
    set x [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($distance - $rise)}]
    set y $centre_y
  }
  set net [odb::dbNet_create $block [expr {$index == $trunk_count ? "pix_clk_tap" : "pix_clk_trunk_${index}_net"}]]
  trunk_buffer "pix_clk_trunk_${index}_buf" $x $y [lindex $trunk_nets end] $net
  lappend trunk_nets $net
}
set tap_net [lindex $trunk_nets end]

# The clock gates hang on the input of the last trunk buffer, so each gate
# stands in for that buffer and its tree starts level with the ungated tree
# rather than at its leaves.
set gate_net [lindex $trunk_nets end-1]

foreach iterm $sinks {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $iterm connect $gate_net
  } else {
    $iterm connect $tap_net
  }
}
# The trunk nets get double spacing on the clock layers. Their width stays at
# the minimum, because the kit's width tables jump from one track width to
# five (0.024 um to 0.12 um on M4 and M5), and the router draws a wide rule
# that needs wider cuts at minimum width without its spacing.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts [format "cts: trunk of %d buffers over %.1f um to (%.1f, %.1f), %d sinks" \
  $trunk_count $trunk_length $centre_x $centre_y $sink_count]

# Trees
# The tap net, the nets behind the clock gates and reg_clk each get a tree.
# The builder would delay a small tree on its own to spare hold buffers on
# paths into it, which costs skew, so that is turned off and the trees are
# balanced below.
set tree_nets [list [$tap_net getName] [[[$block findBTerm reg_clk] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $macro_gate_names} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $tree_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -max_skew 40 -max_slew 55 -no_tree_balance
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance of the gated trees
# The tree builder balances each net's tree alone. The mean latency of each
# group of flops (ungated, or behind one gate) is measured at the slow corner,
# and a group more than about one pad buffer early is delayed at its root by
# one buffer a round.
proc group_latencies {} {
  set groups {}
  foreach pin [all_registers -clock pix_clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    set key [lindex [clock_source [$iterm getNet]] 1]
    set latency [get_property $pin arrival_max_rise]
    dict lappend groups $key $latency
  }
  set means {}
  dict for {key values} $groups {
    dict set means $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

set pad_master BUFx4_ASAP7_75t_L
for {set round 1} {$round <= 8} {incr round} {
  set means [group_latencies]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "cts: round $round group latencies [dict map {key value} $means {format %.1f $value}]"
  set padded 0
  dict for {key value} $means {
    if {$latest - $value < 20.0} {
      continue
    }
    if {$key eq ""} {
      insert_buffer -buffer_cell $pad_master -net [$tap_net getName] \
        -buffer_name pix_clk_pad_${round}_buf -net_name pix_clk_pad_${round}_net
    } else {
      set gate [$block findInst $key]
      regsub -all {[][\\]} $key _ stem
      insert_buffer -buffer_cell $pad_master -load_pins [list "[$gate getName]/CLK"] \
        -buffer_name ${stem}_pad_${round}_buf -net_name ${stem}_pad_${round}_net
    }
    incr padded
  }
  if {$padded == 0} {
    break
  }
  estimate_parasitics -placement
}

# Register clock against the pixel clock
# In shift and capture the tester drives both clocks in phase. reg_clk's small
# tree ran about 185 ps ahead of pix_clk's at the slow corner, so every path
# from the register side into the pixel side (the command word above all)
# took hold buffers for that time. Level trees would move the cost to the far
# more numerous paths from the statistics into the register file, so reg_clk's
# root is delayed by one pad buffer a round only until its mean latency is
# within 50 ps of the pixel clock's, where those paths still need none. In
# func mode the two clocks are asynchronous and their crossings ignore clock
# latency.
proc mean_latency {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}
set register_root [[[$block findBTerm reg_clk] getNet] getName]
for {set round 1} {$round <= 12} {incr round} {
  set pixel_mean [mean_latency pix_clk]
  set register_mean [mean_latency reg_clk]
  puts [format "cts: round %d mean latency pix_clk %.1f ps, reg_clk %.1f ps" $round $pixel_mean $register_mean]
  if {$pixel_mean - $register_mean < 50.0} {
    break
  }
  insert_buffer -buffer_cell $pad_master -net $register_root \
    -buffer_name reg_clk_pad_${round}_buf -net_name reg_clk_pad_${round}_net
  estimate_parasitics -placement
}

# Macro clock gates beside the nearest leaf of their own group
# Each gate hangs on the input net of the nearest leaf buffer of its group and
# takes a leaf buffer's drive, so the macro is clocked level with that leaf's
# flops. An ICGx5 driving the macro pin at SS takes about 49 ps against a
# BUFx8's 42 ps, where an ICGx1 takes about 131 ps.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set out [[$inst findITerm Y] getNet]
  if {$out eq "NULL"} {
    continue
  }
  set flops 0
  foreach iterm [$out getITerms] {
    if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops > 0} {
    set box [$inst getBBox]
    lappend leaves [list [$box xCenter] [$box yCenter] $inst [clock_source $out]]
  }
}
set macro_gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach entry $macro_gates {
  lassign $entry gate pin source
  lassign [$pin getAvgXY] - pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign $leaf x y inst leaf_source
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $inst
    }
  }
  if {$best eq ""} {
    error "cts: no leaf of $source for [$gate getName]"
  }
  $gate swapMaster $macro_gate_master
  [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s beside %s, %.1f um away" [$gate getName] [$nearest getName] [um $best]]
}
detailed_placement

# Scan chains by clock leaf
source $flow_dir/scan_reorder.tcl
detailed_placement
global_connect

# Loads moved between equal copies above, and the chains were stitched again,
# so this netlist, not synthesis's, is the reference that the final netlist is
# proved equal to.
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/copies.v

# Timing with the tree
# The port budgets count from the mean clock arrival, which is known only now,
# so the constraints are read again, with shift mode beside func.
set ::clock_tree_built 1
add_shift_mode
estimate_parasitics -placement
report_clock_latency -clock {pix_clk reg_clk} > $reports/cts_latency.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_before.rpt
puts "cts: before repair, setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

# Repair
# Setup is judged at the slow corner and hold at the fast one, in both modes.
# The placement estimates give the clock arrivals at FF within about 2 ps of the
# extraction, so hold is repaired to 5 ps here and the timing ECO finishes it on
# extracted wires. A margin of 15 ps padded every end of the statistics crossing,
# which meets by 4 to 15 ps. The hold buffers must leave 30 ps of setup slack,
# because a pair of them on a shared net of the accumulator adder became the worst
# path at routing, where the sizing pass stalled on it and left other paths unrepaired.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -setup_margin 30
detailed_placement
global_connect
check_placement -verbose

# Reports
estimate_parasitics -placement
report_clock_latency -clock {pix_clk reg_clk} >> $reports/cts_latency.rpt
report_clock_skew -clock pix_clk > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/cts_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end > $reports/cts_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $reports/cts_setup_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_design_area
puts "cts: setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "cts: hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"

save_stage cts
