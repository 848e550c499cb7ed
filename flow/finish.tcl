# Fill, the final database and the hand-off views of the block.
# Environment: as flow/settings.tcl, with FINISH_FROM and CORNER. Without
# CORNER it reads $BUILD/$FINISH_FROM.odb (default eco) and writes final.odb,
# final.def, final.v and final.lef. With CORNER (slow or fast) it reads
# $FINISH_FROM.odb (default final) with that corner alone and writes
# FINISH_FROM_CORNER.spef and its timing reports, and for the final database
# also the timing view final_CORNER.lib.

source [file join [file dirname [info script]] settings.tcl]

set corner [env_or CORNER ""]

if {$corner eq ""} {
  open_stage [env_or FINISH_FROM eco]
  set block [ord::get_db_block]

  # Fill
  # Only plain fillers go in after routing, because decap cells can land
  # too close to the wires already drawn. Each threshold flavour in the rows
  # needs fillers of its own implant.
  set fillers {}
  foreach tag $vt_tags {
    lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
  }
  filler_placement $fillers
  global_connect
  check_placement -verbose

  # Names
  # A netlist reader refuses a net and a cell of the same name, so the flow
  # stops here rather than hand one over.
  set clashes {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      lappend clashes [$net getName]
    }
  }
  if {[llength $clashes] > 0} {
    error "finish: [llength $clashes] nets share their name with a cell, such as [lrange $clashes 0 4]"
  }

  # Final database and netlist
  save_stage final
  write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v
  foreach port {pix_clk reg_clk} {
    [$block findBTerm $port] setSigType CLOCK
  }
  write_abstract_lef -bloat_occupied_layers $build_dir/final.lef
  report_design_area
  exit
}

# Timing views, one corner a session
# With both corners loaded the fast view would take the slow corner's clock
# to output, so each corner has a session of its own.
if {![dict exists $corner_codes $corner]} {
  error "finish: CORNER must be slow or fast, not $corner"
}
set stage [env_or FINISH_FROM final]
if {$stage in $rvt_stages && "R" ni $vt_tags} {
  lappend vt_tags R
}
define_corners $corner
foreach file [corner_libraries $corner] {
  read_liberty -corner $corner $file
}
read_db $build_dir/$stage.odb
source $platform_dir/setRC.tcl

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/${stage}_$corner.spef
read_spef $build_dir/${stage}_$corner.spef

# The constraints come after the parasitics, as sign-off reads them, so that
# the port budgets count from the mean clock arrival on the extracted wires.
# The wires are read again, because a load that the constraints set after
# them is timed wrongly until then.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $build_dir/${stage}_$corner.spef

set reports $build_dir/reports
set side [expr {$corner eq "slow" ? "max" : "min"}]
puts "finish: $stage $corner setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts "finish: $stage $corner hold [sta::format_time [sta::worst_slack_cmd min] 1] ps, total negative [sta::format_time [sta::total_negative_slack_cmd min] 1] ps"
report_clock_latency -clock {pix_clk reg_clk} > $reports/${stage}_${corner}_latency.rpt
report_checks -path_delay $side -group_path_count 30 -format end > $reports/${stage}_${corner}_ends.rpt
report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} > $reports/${stage}_${corner}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_${corner}_electrical.rpt
if {$stage ne "final"} {
  exit
}

# The model would count the clock port's driving cell into every arc, so
# the inputs are given an ideal driver for it.
set_drive 0 [all_inputs]
write_timing_model -corner $corner -library_name ${top_module}_$corner -cell_name $top_module \
  $build_dir/final_$corner.lib
