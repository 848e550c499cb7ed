# Stage balance of the log2 and exp2 pipelines on the routed gmc.
# Environment: as flow/settings.tcl. Reads $BUILD/eco.odb and eco.spef, writes
# balance.odb and balance.def.

source [file join [file dirname [info script]] settings.tcl]

# The port budgets count from the tree's mean clock arrival.
set ::clock_tree_built 1
open_stage eco

# RVT views, for this step on
lappend vt_tags R
if {[[ord::get_db] findMaster INVx1_ASAP7_75t_R] eq "NULL"} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
}
foreach corner {slow fast} {
  foreach file [corner_libraries $corner] {
    if {[string match *RVT* $file]} {
      read_liberty -corner $corner $file
    }
  }
}
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/eco.spef
}

# The worst setup slack of every log2 and exp2 stage boundary must lie within
# 60 ps of the others. A stage with slack to spare gives some back: LVT cells of
# its fan-in cone become their RVT twins, which have the same footprint and pins,
# so no wire moves, and they leak less. Cells with the most slack go first, in
# small batches, until the stage sits within balance_margin of the worst one; a
# batch that would make it the worst stage, or cut the block's worst slack, is
# undone and the next batch is tried. RVT is slower at both corners, so hold can
# only gain, in either mode.
set balance_margin 45.0
set balance_floor 10.0
set balance_batch 20

set stage_patterns {}
foreach stage {1 2 3 4 5} {
  lappend stage_patterns "exp2 $stage" "u_verify.u_exp2.stage${stage}_q.q*/D"
}
foreach stage {3 4 5} {
  lappend stage_patterns "log2 $stage" "u_front.g_lane*.u_lane.u_log2_*.stage${stage}_q*/D"
}

proc group_worst {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Combinational cells back from the stage's data pins to the registers before it
proc fanin_cells {pins} {
  set cells [dict create]
  set queue $pins
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach net [get_nets -quiet -of_objects $pin] {
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {![string match *_ASAP7_75t_L $master] && ![string match *_ASAP7_75t_SL $master]} {
          continue
        }
        if {[regexp {^(DFF|SDF|DLL|DHL|ICG)} $master]} {
          continue
        }
        dict set cells [get_full_name $cell] [get_property $driver slack_max]
        lappend queue {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  return $cells
}

set groups [dict create]
foreach {key pattern} $stage_patterns {
  dict set groups $key [get_pins -quiet -hierarchical $pattern]
}
set worsts [dict create]
dict for {key pins} $groups {
  if {[llength $pins] == 0} {
    error "balance: no endpoint for $key"
  }
  dict set worsts $key [group_worst $pins]
}
set floor [tcl::mathfunc::min {*}[dict values $worsts]]
set block_worst [sta::worst_slack_cmd max]
puts [format "balance: before, stages from %.1f to %.1f ps" $floor [tcl::mathfunc::max {*}[dict values $worsts]]]

set swapped 0
dict for {key pins} $groups {
  if {[dict get $worsts $key] <= $floor + $balance_margin} {
    continue
  }
  set candidates {}
  dict for {name slack} [fanin_cells $pins] {
    if {[string match *_ASAP7_75t_L [get_property [get_cells $name] ref_name]]} {
      lappend candidates [list $name $slack]
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  while {[llength $candidates] > 0 && [group_worst $pins] > $floor + $balance_margin} {
    set batch [lrange $candidates 0 [expr {$balance_batch - 1}]]
    set candidates [lrange $candidates $balance_batch end]
    set undo {}
    foreach entry $batch {
      set inst [$block findInst [lindex $entry 0]]
      set master [[$inst getMaster] getName]
      set twin [[ord::get_db] findMaster [regsub {_L$} $master _R]]
      if {$twin eq "NULL"} {
        continue
      }
      $inst swapMaster $twin
      lappend undo [list $inst [[ord::get_db] findMaster $master]]
    }
    if {[group_worst $pins] < $floor + $balance_floor || [sta::worst_slack_cmd max] < $block_worst} {
      foreach entry $undo {
        [lindex $entry 0] swapMaster [lindex $entry 1]
      }
      continue
    }
    incr swapped [llength $undo]
  }
  puts [format "balance: %-7s %.1f ps to %.1f ps" $key [dict get $worsts $key] [group_worst $pins]]
}
puts "balance: $swapped cells to RVT"
puts [format "balance: after, setup %s ps, hold %s ps" [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
save_stage balance
