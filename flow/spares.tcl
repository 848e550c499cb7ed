# Spare cells, sourced by flow/place.tcl after global placement.
# Writes the clusters to $BUILD/reports/spares.txt.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Cluster mix
set logic_kinds {
  inv0 INVx1 inv1 INVx1 nand2 NAND2x1 nor2 NOR2x1 and2 AND2x2 or2 OR2x2
  ao22 AO22x1 aoi22 AOI22x1 ao21 AO21x1 oai21 OAI21x1 ao32 AO32x1 oa332 OA332x1
  xor2 XOR2x1 buf2 BUFx2 buf4 BUFx4
}
set adder_kind {fa FAx1}
set tie_kinds {tielo TIELOx1 tiehi TIEHIx1}
set pixel_kinds {pix0 SDFHx1 pix1 SDFHx1}
set register_kinds {reg0 SDFHx1 reg1 SDFHx1}
foreach {kind cell} [concat $logic_kinds $adder_kind $tie_kinds $pixel_kinds] {
  if {[[ord::get_db] findMaster ${cell}_ASAP7_75t_L] eq "NULL"} {
    error "spares: ${cell}_ASAP7_75t_L is not in the platform LEF"
  }
}

# Budget
# The spares are about 1% of the placed cells, taps left out. A cluster has
# 17 logic and tie cells and two pixel clock flops, a full adder in every other
# cluster, and two register clock flops in the quarter by the register file,
# so 20 cells on average.
set cell_count 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $tap_master} {
    continue
  }
  incr cell_count
  incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
}
set cells_per_cluster [expr {([llength $logic_kinds] + [llength $tie_kinds] + [llength $pixel_kinds]) / 2 \
  + 0.5 + 0.25 * [llength $register_kinds] / 2}]
set cluster_count [expr {round(0.01 * $cell_count / $cells_per_cluster)}]
set grid_count [expr {round($cluster_count / 2.0)}]
set north_count [expr {($cluster_count - $grid_count + 1) / 2}]
set east_count [expr {$cluster_count - $grid_count - $north_count}]
puts [format "spares: %d cells placed, %.2f cells a cluster, %d clusters (grid %d, north %d, east %d)" \
  $cell_count $cells_per_cluster $cluster_count $grid_count $north_count $east_count]

# Places kept free
# No cluster goes into a macro's halo or into the 4 um pin strip in front of
# its pin edge, whose M2 and M4 are already half given to the pin escapes.
# The channel blockages are kept too.
set pin_strip 4.0
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set west [expr {[um [$box xMin]] - $macro_halo}]
  set east [expr {[um [$box xMax]] + $macro_halo}]
  if {[$inst getOrient] in {MY R180}} {
    set east [expr {$east + $pin_strip}]
  } else {
    set west [expr {$west - $pin_strip}]
  }
  lappend keepouts [list $west [expr {[um [$box yMin]] - $macro_halo}] $east [expr {[um [$box yMax]] + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The pixel clock trunk of flow/cts.tcl runs north from the pin and then east
# to the sink centroid, with its buffers placed on that path, so a band of
# 5 um on each side of it is kept free as well.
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
set trunk_x [um [[[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox] xCenter]]
set trunk_clearance 5.0
lappend keepouts [list [expr {$trunk_x - $trunk_clearance}] [um [$core yMin]] \
  [expr {$trunk_x + $trunk_clearance}] [expr {$centre_y + $trunk_clearance}]]
lappend keepouts [list [expr {min($trunk_x, $centre_x) - $trunk_clearance}] [expr {$centre_y - $trunk_clearance}] \
  [expr {max($trunk_x, $centre_x) + $trunk_clearance}] [expr {$centre_y + $trunk_clearance}]]
puts [format "spares: trunk path kept free from (%.1f, %.1f) north and east to (%.1f, %.1f)" \
  $trunk_x [um [$core yMin]] $centre_x $centre_y]

# Outline of a cluster, four rows of cells about its site
set cluster_rows 4
set cluster_width 4.32
set half_width [expr {$cluster_width / 2}]
set half_height [expr {$cluster_rows * $row_height / 2}]

proc site_free {x y} {
  set x0 [expr {$x - $::half_width}]
  set y0 [expr {$y - $::half_height}]
  set x1 [expr {$x + $::half_width}]
  set y1 [expr {$y + $::half_height}]
  if {$x0 < [um [$::core xMin]] || $y0 < [um [$::core yMin]] || $x1 > [um [$::core xMax]] || $y1 > [um [$::core yMax]]} {
    return 0
  }
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return 0
    }
  }
  return 1
}

# Nearest free site, searched in square rings of 0.54 um
proc free_site {x y} {
  set step 0.54
  for {set ring 0} {$ring <= 200} {incr ring} {
    set best ""
    for {set i -$ring} {$i <= $ring} {incr i} {
      for {set j -$ring} {$j <= $ring} {incr j} {
        if {max(abs($i), abs($j)) != $ring} {
          continue
        }
        set cx [expr {$x + $i * $step}]
        set cy [expr {$y + $j * $step}]
        set distance [expr {hypot($cx - $x, $cy - $y)}]
        if {($best eq "" || $distance < [lindex $best 2]) && [site_free $cx $cy]} {
          set best [list $cx $cy $distance]
        }
      }
    }
    if {$best ne ""} {
      return [lrange $best 0 1]
    }
  }
  error [format "spares: no free site near (%.1f, %.1f)" $x $y]
}

# Sites of a small grid over a box, in the box's aspect
# The rows are filled from the south-west, and the last cells of the top row
# stay empty where the grid has more cells than clusters.
proc grid_sites {count x0 y0 x1 y1} {
  set rows [expr {max(1, round(sqrt($count * ($y1 - $y0) / ($x1 - $x0))))}]
  set columns [expr {int(ceil(double($count) / $rows))}]
  set sites {}
  for {set index 0} {$index < $count} {incr index} {
    set row [expr {$index / $columns}]
    set column [expr {$index % $columns}]
    lappend sites [list [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}] \
      [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]]
  }
  return $sites
}

# Regions by query
# North: the register file, both crossings, the reset synchronizers of the
# register side and every other reg_clk register. East: the pass sequencer,
# the map-out FIFO and the map packer.
proc region_box {patterns extra} {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  set found 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set member [dict exists $extra $name]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set member 1
      }
    }
    if {!$member || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [um [$box xMin]])}]
    set y0 [expr {min($y0, [um [$box yMin]])}]
    set x1 [expr {max($x1, [um [$box xMax]])}]
    set y1 [expr {max($y1, [um [$box yMax]])}]
    incr found
  }
  if {$found == 0} {
    error "spares: no placed cell matches $patterns"
  }
  set x0 [expr {max($x0, [um [$::core xMin]])}]
  set y0 [expr {max($y0, [um [$::core yMin]])}]
  set x1 [expr {min($x1, [um [$::core xMax]])}]
  set y1 [expr {min($y1, [um [$::core yMax]])}]
  return [list $found $x0 $y0 $x1 $y1]
}

set register_side {}
foreach cell [all_registers -clock reg_clk -cells] {
  dict set register_side [get_full_name $cell] 1
}
set north [region_box {u_regfile.* u_cmd_cross.* u_status_cross.* u_map_held_sync.* u_pix_reset_to_reg.* u_reg_reset_sync.*} \
  $register_side]
set east [region_box {u_pass_ctrl.* u_encode.u_fifo.* u_encode.u_pack.*} {}]
foreach region {north east} {
  lassign [set $region] found x0 y0 x1 y1
  puts [format "spares: %s region of %d cells, (%.1f, %.1f) to (%.1f, %.1f)" $region $found $x0 $y0 $x1 $y1]
}

# Sites, the core's grid first
set sites {}
foreach site [grid_sites $grid_count [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] {
  lappend sites [list grid {*}$site]
}
foreach site [grid_sites $north_count {*}[lrange $north 1 end]] {
  lappend sites [list north {*}$site]
}
foreach site [grid_sites $east_count {*}[lrange $east 1 end]] {
  lappend sites [list east {*}$site]
}

# Clusters
# Every input of the logic cells and each flop's data input sit on the
# cluster's tie-low net, and outputs stay open. The flops take their clock
# from the port's net, ahead of every tree and gate, and are left without
# dont_touch, which would stop the tree builder. The chains take their scan
# pins. The tie-low net is dont_touch too, so that the tie repair of
# repair_design leaves it alone.
set scan_enable [[$block findBTerm scan_en] getNet]
set clock_nets [dict create pix [[$block findBTerm pix_clk] getNet] reg [[$block findBTerm reg_clk] getNet]]
set report [open $build_dir/reports/spares.txt w]
set spare_count 0
set spare_area 0
set kind_counts {}
set index 0
foreach site $sites {
  lassign $site region x y
  lassign [free_site $x $y] x y
  lappend keepouts [list [expr {$x - $half_width - $site_width}] [expr {$y - $half_height}] \
    [expr {$x + $half_width + $site_width}] [expr {$y + $half_height}]]
  set stem [format "spare_%02d" $index]
  set tie_low [odb::dbNet_create $block ${stem}_lo]

  # Rows of cells from the cluster's south-west corner, on the row and site grid
  set start_x [expr {[um [$core xMin]] + round(($x - $half_width - [um [$core xMin]]) / $site_width) * $site_width}]
  set cell_x $start_x
  set cell_y [expr {[um [$core yMin]] + round(($y - $half_height - [um [$core yMin]]) / $row_height) * $row_height}]
  set kinds [concat $logic_kinds [expr {$index % 2 == 0 ? $adder_kind : {}}] $tie_kinds $pixel_kinds \
    [expr {$region eq "north" ? $register_kinds : {}}]]
  set names {}
  foreach {kind cell} $kinds {
    set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_L]
    set inst [odb::dbInst_create $block $master ${stem}_$kind]
    if {[regexp {^(pix|reg)[01]$} $kind -> clock]} {
      [$inst findITerm D] connect $tie_low
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm CLK] connect [dict get $clock_nets $clock]
      [$inst findITerm QN] connect [odb::dbNet_create $block ${stem}_${kind}_qn]
    } elseif {$kind eq "tielo"} {
      [$inst findITerm L] connect $tie_low
      $inst setDoNotTouch 1
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_low
        }
      }
      $inst setDoNotTouch 1
    }

    set width [um [$master getWidth]]
    if {$cell_x + $width > $start_x + $cluster_width && $cell_x > $start_x} {
      set cell_x $start_x
      set cell_y [expr {$cell_y + $row_height}]
    }
    $inst setLocation [dbu $cell_x] [dbu $cell_y]
    $inst setPlacementStatus PLACED
    set cell_x [expr {$cell_x + $width + $site_width}]

    lappend names [$inst getName]
    dict incr kind_counts $kind
    incr spare_area [expr {[$master getWidth] * [$master getHeight]}]
    incr spare_count
  }
  $tie_low setDoNotTouch 1
  puts $report [format "%02d %s %.2f %.2f %s" $index $region $x $y [join $names]]
  incr index
}
close $report

# Share of the cells and of their area
set share [expr {100.0 * $spare_area / ($cell_area + $spare_area)}]
puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of the cells and %.2f%% of the standard-cell area" \
  $spare_count $cluster_count [expr {double($spare_area) / $dbu / $dbu}] \
  [expr {100.0 * $spare_count / ($cell_count + $spare_count)}] $share]
puts "spares: by kind $kind_counts"
if {$share > 1.5} {
  error "spares: the spares take [format %.2f $share]% of the standard-cell area, over 1.5%"
}
