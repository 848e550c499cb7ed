# Floorplan of gmc and gmc3, keyed by the top module.
# Environment: as flow/settings.tcl. Writes $BUILD/floorplan.odb and floorplan.def.

source [file join [file dirname [info script]] settings.tcl]

read_lefs
read_libraries
read_verilog $netlist_file
link_design $top_module
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-9) * $step}]
}

# Netlist area
# Every flop is counted at the size of the scan flop that replaces it, so the
# outline does not shrink when the scan swap below runs.
set scan_cell [[ord::get_db] findMaster $scan_master]
set scan_area [expr {[um [$scan_cell getWidth]] * [um [$scan_cell getHeight]]}]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match DFFHQN* [$master getName]]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr flop_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
# The die, which is the outline that integration sees, is 1.6 times as wide as
# high. With the same margin m on every side and a core of area A, the core
# height h solves a h^2 + 2m(a - 1) h - A = 0 for the aspect a, so the core
# itself comes out slightly wider than 1.6:1 (1.62 here). The core is a whole number of rows
# high and of sites wide, and its lower edge sits 2.16 um (eight rows, 45 M4
# tracks) above the die's, so rows and tracks start in step.
set core_target [expr {($cell_area + $macro_area) / $target_utilization}]
set linear_term [expr {2.0 * $core_margin * ($aspect_ratio - 1.0)}]
set core_height [expr {(-$linear_term + sqrt($linear_term * $linear_term + 4.0 * $aspect_ratio * $core_target)) / (2.0 * $aspect_ratio)}]
set best_error 1e9
foreach rows [list [expr {floor($core_height / $row_height)}] [expr {ceil($core_height / $row_height)}]] {
  set height [expr {$rows * $row_height}]
  set width [snap [expr {$aspect_ratio * ($height + 2 * $core_margin) - 2 * $core_margin}] $site_width]
  set error [expr {abs($width * $height - $core_target)}]
  if {$error < $best_error} {
    set best_error $error
    set core_height $height
    set core_width $width
  }
}
puts [format "floorplan: derived core %.2f x %.2f um (%.1f um2) for %.1f um2 wanted" \
  $core_width $core_height [expr {$core_width * $core_height}] $core_target]

# Frozen outlines
# A level's outline is frozen with its RTL, as rows and sites of the core, and
# a later change of that RTL must fit it. So a level listed here gets its
# frozen outline, and the derivation above only shows how far the netlist has
# moved. gmc's is 429 rows of 3,480 sites (die 192.24 x 120.15 um), gmc3's 464
# rows of 3,760 sites (die 207.36 x 129.60 um). A level not yet frozen would be
# built in the derived outline.
set frozen_outlines {
  gmc  {rows 429 sites 3480}
  gmc3 {rows 464 sites 3760}
}
if {[dict exists $frozen_outlines $top_module]} {
  set frozen [dict get $frozen_outlines $top_module]
  set core_height [expr {[dict get $frozen rows] * $row_height}]
  set core_width [expr {[dict get $frozen sites] * $site_width}]
  puts "floorplan: frozen outline of $top_module"
} else {
  puts "floorplan: $top_module has no frozen outline, so the derived one is built"
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_margin + $core_width}]
set core_y1 [expr {$core_margin + $core_height}]

puts [format "floorplan: %d flops counted as %s" $flop_count $scan_master]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um (%.1f um2)" \
  $cell_area $macro_area $core_width $core_height [expr {$core_width * $core_height}]]
puts [format "floorplan: utilization %.2f %%, aspect %.3f, die %.2f x %.2f um" \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}] $die_width $die_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl
set_wire_values

# Macros
# Four columns from west to east: the two accumulator banks about a shared
# channel in the middle of the core, pins facing it; the third line buffer;
# the first two line buffers stacked on the east edge. Line buffers face west.
proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

set banks [macros_of fakeram_256x128]
set line_buffers [macros_of fakeram_256x64]
if {[llength $banks] != 2 || [llength $line_buffers] != 3} {
  error "floorplan: expected 2 fakeram_256x128 and 3 fakeram_256x64, found [llength $banks] and [llength $line_buffers]"
}
set macro_width [um [[[ord::get_db] findMaster fakeram_256x64] getWidth]]
set buffer_height [um [[[ord::get_db] findMaster fakeram_256x64] getHeight]]

set channel_centre [snap [expr {($core_x0 + $core_x1) / 2}] $site_width]
set bank_west_x [snap_down [expr {$channel_centre - $bank_channel / 2 - $macro_width}] $site_width]
set bank_east_x [expr {$channel_centre + $bank_channel / 2}]
set east_column_x [expr {$core_x1 - $macro_width}]
set third_column_x [snap [expr {($bank_east_x + $macro_width + $east_column_x - $macro_width) / 2}] $site_width]
# North macros drop by up to one M4 pitch so that their pins lie on the M4 tracks.
set m4_pitch 0.048
set north_buffer_y [snap_down [expr {$core_y1 - $buffer_height}] $m4_pitch]

place_macro -macro_name [lindex $banks 0] -location [list $bank_west_x $core_y0] -orientation MY -exact
place_macro -macro_name [lindex $banks 1] -location [list $bank_east_x $core_y0] -orientation R0 -exact
place_macro -macro_name [lindex $line_buffers 0] -location [list $east_column_x $north_buffer_y] -orientation R0 -exact
place_macro -macro_name [lindex $line_buffers 1] -location [list $east_column_x $core_y0] -orientation R0 -exact
place_macro -macro_name [lindex $line_buffers 2] -location [list $third_column_x $north_buffer_y] -orientation R0 -exact

set macros {}
foreach name [concat $banks $line_buffers] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  lappend macros $inst
  set box [$inst getBBox]
  puts [format "floorplan: %-40s %-16s %s (%.3f %.3f) (%.3f %.3f)" $name [[$inst getMaster] getName] \
    [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Channel blockages
# Where two macros face each other across less than 20 um, the placer would
# pack the channel and the router would overflow at its mouths. The global
# placer takes a partial blockage as a full one, so every other 2.16 um band
# of the channel is blocked instead, which leaves half of it to the logic
# that serves the macro pins. The bands leave out the end caps and the site
# that rows lose to snapping, because the legality check counts a fixed cell
# under a blockage as misplaced.
set narrow_channel 20.0
set band [expr {8 * $row_height}]
set tap_width [expr {[um [[[ord::get_db] findMaster $tap_master] getWidth]] + $site_width}]
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMax] > [$b xMin]} {
      continue
    }
    set gap [um [expr {[$b xMin] - [$a xMax]}]]
    set low [um [expr {max([$a yMin], [$b yMin])}]]
    set high [um [expr {min([$a yMax], [$b yMax])}]]
    if {$gap >= $narrow_channel || $high <= $low} {
      continue
    }
    set left [expr {[um [$a xMax]] + $macro_halo + $tap_width}]
    set right [expr {[um [$b xMin]] - $macro_halo - $tap_width}]
    for {set y [expr {$low + $band}]} {$y + $band <= $high} {set y [expr {$y + 2 * $band}]} {
      create_blockage -region [list $left $y $right [expr {$y + $band}]]
    }
    puts [format "floorplan: channel of %.2f um between %s and %s half blocked" $gap [$first getName] [$second getName]]
  }
}

# Pins
# Each interface sits on the edge that faces its neighbour. Pins are spread
# evenly over a stretch of the edge and put on the nearest free track. The
# east pins use M6 because the line buffers sit flush with that edge and block M1 to M4.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
        lappend names [$bterm getName]
      }
    }
  }
  return [lsort -unique -dictionary $names]
}

proc bus_bits {prefix low high} {
  set names {}
  for {set bit $low} {$bit <= $high} {incr bit} {
    lappend names "$prefix\[$bit\]"
  }
  return $names
}

proc spread_pins {names edge layer from to} {
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      south { set location [list $position 0] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: pixel streams, lane 0 to the south, handshakes at mid-edge
# The stream handshakes reach the skid buffers that serve every lane, so they
# sit in the middle of the data pins whatever the lane count. At two lanes
# that is between the lanes. At three it splits the HDR data of lane 1, which
# moves no lane's pins out of its own stretch of the edge.
set lanes [expr {[llength [ports_matching {hdr_tdata*}]] / 48}]
set data_pins {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend data_pins {*}[bus_bits hdr_tdata [expr {48 * $lane}] [expr {48 * $lane + 47}]]
  lappend data_pins {*}[bus_bits sdr_tdata [expr {36 * $lane}] [expr {36 * $lane + 35}]]
}
set handshake_pins {hdr_tvalid hdr_tready hdr_tuser hdr_tlast sdr_tvalid sdr_tready sdr_tuser sdr_tlast}
set middle [expr {[llength $data_pins] / 2}]
set west_pins [concat [lrange $data_pins 0 [expr {$middle - 1}]] $handshake_pins [lrange $data_pins $middle end]]
spread_pins $west_pins west $pin_layer_west $core_y0 $core_y1

# East: map in over the north half, map out over the south half
set map_out_pins [concat map_out_tvalid map_out_tready map_out_tlast [bus_bits map_out_tdata 0 63]]
set map_in_pins [concat [bus_bits map_in_tdata 0 63] map_in_tlast map_in_tready map_in_tvalid]
set east_middle [expr {($core_y0 + $core_y1) / 2}]
spread_pins $map_out_pins east $pin_layer_east $core_y0 $east_middle
spread_pins $map_in_pins east $pin_layer_east $east_middle $core_y1

# North: register port and its clock and reset, centred
set north_pins [concat reg_clk reg_rst_n cfg_req cfg_we [bus_bits cfg_addr 0 11] \
  [bus_bits cfg_wdata 0 31] cfg_ack [bus_bits cfg_rdata 0 31]]
set north_span [expr {0.576 * [llength $north_pins]}]
set north_from [expr {($core_x0 + $core_x1 - $north_span) / 2}]
spread_pins $north_pins north $pin_layer_north $north_from [expr {$north_from + $north_span}]

# South: pixel clock and reset at the south-west corner, then test control,
# then one scan-in and scan-out pair for each chain, spread west to east
spread_pins {pix_clk pix_rst_n scan_en test_mode} south $pin_layer_south $core_x0 [expr {$core_x0 + 5.0}]
set scan_pins {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $scan_pins south $pin_layer_south [expr {$core_x0 + 10.0}] $core_x1

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports without a place on an edge: [lrange $unplaced 0 9]"
}

# Scan flops
source $flow_dir/scan_swap.tcl

# Taps
# The endcaps are tap cells too, so every row piece beside a macro gets a tap at each end.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
save_stage floorplan
