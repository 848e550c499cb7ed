# Starting utilization and outline aspect of a floorplan

set target_utilization 54.0
set utilization_tolerance 0.2
set target_aspect 1.6
set aspect_tolerance_pct 0.3
set scan_master SDFHx1_ASAP7_75t_L

proc fail {message} {
  puts "utilization: FAIL: $message"
  exit 1
}

if {![info exists ::env(DEF)] || ![file readable $::env(DEF)]} {
  fail "set DEF to a readable DEF file"
}
if {![info exists ::env(FLOW_HOME)]} {
  fail "FLOW_HOME is not set"
}

# Views
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach flavour {L SL R} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lef_files $lef_dir/fakeram_256x128.lef $lef_dir/fakeram_256x64.lef
foreach file $lef_files {
  if {[catch {read_lef $file} message]} {
    fail "reading $file: $message"
  }
}
if {[catch {read_def $::env(DEF)} message]} {
  fail "reading $::env(DEF): $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $::env(DEF)"
}
set dbu [$block getDbUnitsPerMicron]
set scan_cell [[ord::get_db] findMaster $scan_master]
set scan_area [expr {double([$scan_cell getWidth]) * [$scan_cell getHeight] / $dbu / $dbu}]

# Cell and macro area
# Flops not yet swapped for their scan twin count at the twin's size, so the
# figure is the same before and after the swap. Taps, fillers and decaps are
# physical cells only and stay out of it.
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
set counted_as_scan 0
set physical_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical_count
  } elseif {[string match DFFHQN* $name]} {
    set cell_area [expr {$cell_area + $scan_area}]
    incr cell_count
    incr counted_as_scan
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$cell_count == 0} {
  fail "no standard cells in $::env(DEF)"
}

# Outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
if {$core_width <= 0 || $core_height <= 0} {
  fail "the DEF has no rows, so no core"
}
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set die_aspect [expr {$die_width / $die_height}]
set core_aspect [expr {$core_width / $core_height}]

puts "utilization: $::env(DEF)"
puts [format "utilization: %d cells (%d flops at the scan flop's size), %.1f um2; %d macros, %.1f um2; %d physical cells left out" \
  $cell_count $counted_as_scan $cell_area $macro_count $macro_area $physical_count]
puts [format "utilization: die %.3f x %.3f um, core %.3f x %.3f um (%.1f um2)" \
  $die_width $die_height $core_width $core_height $core_area]

# Verdict
# The core is a whole number of rows high and of sites wide, which moves
# utilization by under 0.1 points and the aspect by under 0.15%.
set status 0
set low [expr {$target_utilization - $utilization_tolerance}]
set high [expr {$target_utilization + $utilization_tolerance}]
set verdict PASS
if {$utilization < $low || $utilization > $high} {
  set verdict FAIL
  set status 1
}
puts [format "utilization: utilization_pct %.2f (target %.1f +- %.1f) %s" \
  $utilization $target_utilization $utilization_tolerance $verdict]

set aspect_error [expr {100.0 * abs($die_aspect - $target_aspect) / $target_aspect}]
set verdict PASS
if {$aspect_error > $aspect_tolerance_pct} {
  set verdict FAIL
  set status 1
}
puts [format "utilization: die_aspect %.4f (target %.1f +- %.1f%%) %s" \
  $die_aspect $target_aspect $aspect_tolerance_pct $verdict]
puts [format "utilization: core_aspect %.4f (not judged)" $core_aspect]

exit $status
