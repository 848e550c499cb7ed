# Supply mesh of gmc and gmc3 on M8 and M9.
# Environment: as flow/settings.tcl. Reads $BUILD/floorplan.odb, writes pdn.odb and pdn.def.

source [file join [file dirname [info script]] settings.tcl]
open_stage floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Power by level
# gmc's cells draw the power of the workload run in the sign-off of commit
# c051939 (16.9 mW at TT of 44.9 mW, the rest the macros' estimates). gmc3 has
# no sign-off power yet, so its figure is gmc's scaled by the synthesized cell
# count, 58,376 against the 44,575 of that run's netlist. Either is taken as a
# current at the slow corner's 0.63 V, which overstates the current there. The
# macros add the figures of the level's own locked limits.
set cell_powers {
  gmc  16.9e-3
  gmc3 22.1e-3
}
set cell_power [dict get $cell_powers $top_module]
set limits [open $root_dir/signoff/$top_module.limits.toml]
set macro_mw {}
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $limits
set macro_power 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    set macro_power [expr {$macro_power + 1e-3 * [dict get $macro_mw $master]}]
  }
}

# Strap pitch
# The M9 straps are the block's supply pins, so the drop that the grid adds
# is that of the via stacks and of the rails between them. A rail carries
# i = k * J * 0.27 um per um, with J the cells' average current density over
# the free core and k the ratio of the densest logic to the average. With
# stacks of the same net L apart, the worst point drops
#   i * L * Rs  +  i * r * L^2 / 8
# where Rs is about 46 ohm (the kit's cuts, two a level and one on V5) and
# r is 28 ohm/um (M1 and M2 rails in parallel). We give this 1.5 % of the
# 0.63 V supply and keep the rest for the macros' stacks and the parent grid.
# k is 25, the figure of the first placement; the workload's busiest stacks
# carry 9 (VDD) and 12 (VSS) times the average. The pitch stays between
# 6.48 um (M9 half covered) and 12.96 um, so that every macro has a strap of
# each net across it.
set supply 0.63
set peak 25.0
set stack_ohms 46.0
set rail_ohms 28.0
set budget [expr {0.015 * $supply}]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY] / $dbu / $dbu}]
  }
}
set rail_current [expr {$peak * $cell_power / $supply / ($core_area - $macro_area) * $row_height}]
set a [expr {$rail_ohms / 8}]
set b $stack_ohms
set c [expr {-$budget / $rail_current}]
set rail_pitch [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set widest_pitch [expr {max(6.48, min(12.96, floor($rail_pitch / 2.16) * 2.16))}]

# The straps stay at 6.48 um, the narrowest pitch of the range, though the drop
# allows a wider one. The model misses the rails cut short by the macros, where
# the sign-off drop is highest, and a trial at 10.8 um gained no routing.
set strap_pitch 6.48
if {$strap_pitch > $widest_pitch} {
  error "pdn: straps at $strap_pitch um, but the drop allows at most $widest_pitch um"
}
puts [format "pdn: cells %.1f mW, macros %.1f mW, peak rail load %.3g A/um, stack pitch for 1.5 %% %.1f um, widest strap pitch %.2f um, straps at %.2f um" \
  [expr {1e3 * $cell_power}] [expr {1e3 * $macro_power}] $rail_current $rail_pitch $widest_pitch $strap_pitch]

# Macro stacks
# Each macro's figure is a local load on the stacks that join its M4 supply
# pins to the M9 straps above it. With straps of a net strap_pitch apart, a
# macro of width w has at least floor(w / pitch) of them across it, and a
# stack stands wherever one crosses a pin, so the busiest stack carries at most
# P / V / (pins * straps). Its drop is taken through the 30 ohm that a core
# stack would have at the macro stacks' four cuts a level, since it passes two
# more cut levels, and must stay within the 0.5 % of the supply that the rails
# leave.
set macro_budget [expr {0.005 * $supply}]
set macro_stack_ohms 30.0
dict for {master value} $macro_mw {
  set cell [[ord::get_db] findMaster $master]
  set pins 0
  foreach mpin [[$cell findMTerm VDD] getMPins] {
    incr pins [llength [$mpin getGeometry]]
  }
  set straps [expr {int(floor(double([$cell getWidth]) / $dbu / $strap_pitch))}]
  set stack_current [expr {1e-3 * $value / $supply / ($pins * $straps)}]
  set stack_drop [expr {$stack_current * $macro_stack_ohms}]
  puts [format "pdn: %s %.1f mW on %d pins x %d straps a net, %.0f uA and %.2f mV a stack (budget %.2f mV)" \
    $master $value $pins $straps [expr {1e6 * $stack_current}] [expr {1e3 * $stack_drop}] [expr {1e3 * $macro_budget}]]
  if {$stack_drop > $macro_budget} {
    error "pdn: the stacks of $master drop [format %.2f [expr {1e3 * $stack_drop}]] mV, over the macros' share"
  }
}

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, joined by via stacks to the M9 straps, which are the
# block's supply pins. A stack stands on every rail of its net under a strap,
# so it blocks the vertical tracks of M3 all along the strap. At four cuts it
# left 4 of the 15 M3 tracks of a 0.57 um gcell, and gmc3's first global route
# overflowed in nearly every strap column, so the stacks are two cuts wide.
set strap_width 1.6
set strap_spacing [expr {$strap_pitch / 2 - $strap_width}]
set strap_offset [expr {$strap_pitch / 4}]
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.114

# Macro grid
# The core straps run on over the macros, and at most 12.96 um apart every
# macro has one of each net across it. Stacks join them to the M4 pins, and
# their load is checked under Macro stacks above. These stacks stay four cuts
# wide, twice the core's, since the macro's load has only its own pins, and
# the macro blocks M3 anyway. A stack as wide as the strap would leave M7 pads
# of 1.5 um, over the 0.64 um that M7 allows across its direction.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo $macro_halo
add_pdn_connect -grid macros -layers {M4 M9} -max_columns 4 -cut_pitch 0.114

pdngen -failed_via_report $build_dir/reports/pdn_failed_vias.rpt

# M8 straps
# pdngen does not stack vias through a layer that holds straps of its grid,
# so the M8 straps are drawn here. Each lies over a rail of its own net and
# is 0.38 um wide, which keeps it 0.04 um clear of the other net's stacks on
# the neighbouring rails. The straps stop at the macros' halos, where the
# macro stacks sit at another pitch, and meet the M9 straps of their own net
# with two rows of cuts at a pitch of 0.114 um, one pitch either side of the
# rail's own stack.
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]
set cut [$tech findVia VIA89]
set cut_pitch [expr {round(0.114 * $dbu)}]
set half_width [expr {round(0.19 * $dbu)}]
set halo [expr {round($macro_halo * $dbu)}]

set m9_straps {}
set rails {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[$box getTechLayer] eq $m9} {
        lappend m9_straps [list $name [$box xMin] [$box xMax]]
      }
      if {[$box getTechLayer] eq $m2} {
        dict set rails [expr {([$box yMin] + [$box yMax]) / 2}] $name
      }
    }
  }
}

set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

set strap_count 0
for {set index 0} {1} {incr index} {
  set target [expr {[$core yMin] + round(($strap_offset + $index * $strap_pitch / 2) * $dbu)}]
  if {$target > [$core yMax]} {
    break
  }
  set own [lindex {VDD VSS} [expr {$index % 2}]]
  set centre ""
  dict for {y name} $rails {
    if {$name eq $own && ($centre eq "" || abs($y - $target) < abs($centre - $target))} {
      set centre $y
    }
  }
  set low [expr {$centre - $half_width}]
  set high [expr {$centre + $half_width}]

  set pieces [list [list [$core xMin] [$core xMax]]]
  foreach box $blocked {
    lassign $box left bottom right top
    if {$top <= $low || $bottom >= $high} {
      continue
    }
    set cut_pieces {}
    foreach piece $pieces {
      lassign $piece from to
      if {$left > $from} {
        lappend cut_pieces [list $from [expr {min($to, $left)}]]
      }
      if {$right < $to} {
        lappend cut_pieces [list [expr {max($from, $right)}] $to]
      }
    }
    set pieces $cut_pieces
  }

  set wire [odb::dbSWire_create [$block findNet $own] ROUTED]
  foreach piece $pieces {
    lassign $piece from to
    set joined 0
    foreach strap $m9_straps {
      lassign $strap name left right
      if {$name ne $own || $left < $from || $right > $to} {
        continue
      }
      for {set x [expr {$left + $cut_pitch / 2}]} {$x < $right} {incr x $cut_pitch} {
        foreach y [list [expr {$centre - $cut_pitch}] [expr {$centre + $cut_pitch}]] {
          odb::dbSBox_create $wire $cut $x $y STRIPE
        }
      }
      incr joined
    }
    if {$joined > 0} {
      odb::dbSBox_create $wire $m8 $from $low $to $high STRIPE
      incr strap_count
    }
  }
}
puts "pdn: $strap_count pieces of M8 strap"

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/reports/pdn_$net.rpt
}

save_stage pdn
