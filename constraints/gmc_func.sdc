# gmc functional mode (times in ps, loads in fF)

# pixel clock
# Its period is the speed grade's, in ps: PIX_CLK_PERIOD, which each grade's sign-off
# configuration sets for its func mode and the build reads from there (943 for the
# 1.06 GHz grade, 870 for the 1.15 GHz one). Without it this file stops. The setup
# uncertainty is 3% of the period, to 0.1 ps.
set pix_clk_period $::env(PIX_CLK_PERIOD)
set pix_clk_setup_uncertainty [format %.1f [expr {0.03 * $pix_clk_period}]]
create_clock -name pix_clk -period $pix_clk_period [get_ports pix_clk]
set_clock_uncertainty -setup $pix_clk_setup_uncertainty [get_clocks pix_clk]
set_clock_uncertainty -hold 8 [get_clocks pix_clk]

# register clock
create_clock -name reg_clk -period 3759 [get_ports reg_clk]
set_clock_uncertainty -setup 112.8 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays get twice the derate of the
# cells, and their setup times grow by the same share, to cover the slow and fast corners.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# drivers and loads
set clock_ports [get_ports {pix_clk reg_clk}]
set data_inputs [get_ports -filter "direction == input" {hdr_* sdr_* map_* cfg_* scan_* test_mode pix_rst_n reg_rst_n}]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $data_inputs
set_load 4 [all_outputs]

# Scan is off in functional operation, so the scan multiplexers, the clock gates' test
# pins and the reset bypass of the synchronizers are held at their functional values.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl

proc behind_clock_gate {pin} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      return 0
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return 0
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
  return 0
}
proc outside_clock_gates {reference} {
  # The procedure above takes the register nearest the mean clock arrival,
  # which can sit behind a clock gate. OpenSTA passes no rising edge through
  # a gate whose test input is held at 1, so every budget counted from such a
  # pin would be lost there in shift mode. The register outside the gates
  # whose early and late arrivals are nearest those of the chosen one is
  # taken instead.
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0 || ![behind_clock_gate [lindex $reference $at+1]]} {
    return $reference
  }
  set chosen [lindex $reference $at+1]
  set clock [lindex $reference [expr {[lsearch -exact $reference -clock] + 1}]]
  set late [get_property $chosen arrival_max_rise]
  set early [get_property $chosen arrival_min_rise]
  set ranked {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set gap [expr {max(abs([get_property $pin arrival_max_rise] - $late), abs([get_property $pin arrival_min_rise] - $early))}]
    lappend ranked [list $gap [get_full_name $pin] $pin]
  }
  foreach entry [lsort -real -index 0 [lsort -index 1 $ranked]] {
    if {![behind_clock_gate [lindex $entry 2]]} {
      return [lreplace $reference $at+1 $at+1 [lindex $entry 2]]
    }
  }
  error "outside_clock_gates: $clock reaches no register outside a clock gate"
}

proc mean_offsets {reference} {
  # The register that the procedures above give sits off the mean clock arrival
  # by what lies between it and its nearest neighbour outside the gates: on one
  # 1.4 layout no register outside them arrived within 4.75 ps of the mean at
  # SS. Each budget is therefore moved by the mean less the reference's own
  # arrival (midway between its early and late one), as the session that reads
  # this file times them, so that it counts from the mean itself. With several
  # corners loaded, the -max budgets take the corner of the latest mean and the
  # -min ones that of the earliest. The result is {max min} in ps; before the
  # tree, with no reference pin, it is zero.
  set at [lsearch -exact $reference -reference_pin]
  if {$at < 0} {
    return {0 0}
  }
  set pin [lindex $reference $at+1]
  set clock [lindex $reference [expr {[lsearch -exact $reference -clock] + 1}]]
  if {![catch {mean_clock_arrival $clock} mean]} {
    set own [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set offset [format %.4f [expr {$mean - $own}]]
    return [list $offset $offset]
  }
  set found {}
  foreach scene [sta::scenes] {
    set name [$scene name]
    set mean [mean_clock_arrival $clock $name]
    with_output_to_variable text [list report_arrival -scene $name -digits 6 $pin]
    set head "($clock ^) r "
    set from [string first $head $text]
    if {$from < 0 || [scan [string range $text $from+[string length $head] end] %f:%f early late] != 2} {
      error "mean_offsets: no rising arrival of $clock at [get_full_name $pin] in scene $name"
    }
    lappend found [list $mean [expr {$mean - ($early + $late) / 2.0}]]
  }
  set ranked [lsort -real -index 0 $found]
  list [format %.4f [lindex $ranked end 1]] [format %.4f [lindex $ranked 0 1]]
}
proc budget {direction side delay offsets} {
  # An input's delay grows by the offset and an output's shrinks by it.
  set offset [lindex $offsets [expr {$side eq "max" ? 0 : 1}]]
  format %.4f [expr {$direction eq "input" ? $delay + $offset : $delay - $offset}]
}

# HDR and SDR streams (west edge)
set pixel_outside [outside_clock_gates [at_mean_arrival pix_clk]]
set pixel_offsets [mean_offsets $pixel_outside]
set stream_input_max [budget input max 380 $pixel_offsets]
set stream_input_min [budget input min 0 $pixel_offsets]
set stream_output_max [budget output max 380 $pixel_offsets]
set stream_output_min [budget output min 0 $pixel_offsets]
set stream_in [get_ports -filter "direction == input" {hdr_* sdr_*}]
set stream_out [get_ports -filter "direction == output" {hdr_* sdr_*}]
set_input_delay {*}$pixel_outside -max $stream_input_max $stream_in
set_input_delay {*}$pixel_outside -min $stream_input_min $stream_in
set_output_delay {*}$pixel_outside -max $stream_output_max $stream_out
set_output_delay {*}$pixel_outside -min $stream_output_min $stream_out

# map streams (east edge)
set map_input_max [budget input max 470 $pixel_offsets]
set map_output_max [budget output max 470 $pixel_offsets]
set map_in [get_ports -filter "direction == input" {map_out_* map_in_*}]
set map_out [get_ports -filter "direction == output" {map_out_* map_in_*}]
set_input_delay {*}$pixel_outside -max $map_input_max $map_in
set_input_delay {*}$pixel_outside -min $stream_input_min $map_in
set_output_delay {*}$pixel_outside -max $map_output_max $map_out
set_output_delay {*}$pixel_outside -min $stream_output_min $map_out

# Scan chain ends (south edge) carry nothing in functional operation. They get the
# budget of the stream ports, which they meet easily, rather than an exception.
set scan_in [get_ports scan_in*]
set scan_out [get_ports scan_out*]
set_input_delay {*}$pixel_outside -max $stream_input_max $scan_in
set_input_delay {*}$pixel_outside -min $stream_input_min $scan_in
set_output_delay {*}$pixel_outside -max $stream_output_max $scan_out
set_output_delay {*}$pixel_outside -min $stream_output_min $scan_out

# register port (north edge)
set register_outside [outside_clock_gates [at_mean_arrival reg_clk]]
set register_offsets [mean_offsets $register_outside]
set cfg_input_max [budget input max 1700 $register_offsets]
set cfg_input_min [budget input min 0 $register_offsets]
set cfg_output_max [budget output max 1700 $register_offsets]
set cfg_output_min [budget output min 0 $register_offsets]
set cfg_in [get_ports -filter "direction == input" cfg_*]
set cfg_out [get_ports -filter "direction == output" cfg_*]
set_input_delay {*}$register_outside -max $cfg_input_max $cfg_in
set_input_delay {*}$register_outside -min $cfg_input_min $cfg_in
set_output_delay {*}$register_outside -max $cfg_output_max $cfg_out
set_output_delay {*}$register_outside -min $cfg_output_min $cfg_out

# Each reset pin is asynchronous and feeds only the first stage of its own
# synchronizer. That path is bounded by one period of its clock and has no hold check.
set_max_delay $pix_clk_period -ignore_clock_latency -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]
set_max_delay 3759 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# The clocks are asynchronous. Every crossing goes through two-flop synchronizers, and
# its data is held for at least two periods of the receiving clock before it is taken.
# Each direction is bounded by one receiving period, so data always settles a period
# ahead of its qualified load, and has no hold check.
set_max_delay $pix_clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks pix_clk]
set_max_delay 3759 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks reg_clk]
