# Spare flops on the scan chains, sourced by flow/scan_stitch.tcl and flow/scan_reorder.tcl.
# A walk entry starts with its clock and ends with the flop.

# The spare flops come in pairs (pix0 and pix1, reg0 and reg1) that must lie
# next to each other on their chain, first then second, so that a later fix
# can turn a pair into a two-flop synchronizer without a new scan path.
proc spare_flop {entry} {
  return [regexp {^spare_\d+_(pix|reg)[01]$} [[lindex $entry end] getName]]
}

proc may_end_chain {entry} {
  set name [[lindex $entry end] getName]
  return [expr {![spare_flop $entry] && ![regexp {sync1_q} $name]}]
}

# Second of each pair behind its first
proc pair_spares {walk} {
  set seconds {}
  set others {}
  foreach entry $walk {
    set name [[lindex $entry end] getName]
    if {[regexp {^(spare_\d+_(pix|reg))1$} $name -> stem]} {
      dict set seconds ${stem}0 $entry
    } else {
      lappend others $entry
    }
  }
  set paired {}
  foreach entry $others {
    lappend paired $entry
    set name [[lindex $entry end] getName]
    if {[dict exists $seconds $name]} {
      lappend paired [dict get $seconds $name]
      dict unset seconds $name
    }
  }
  if {[dict size $seconds] > 0} {
    error "scan: spare flops without their first: [dict keys $seconds]"
  }
  return $paired
}

# Cuts of a walk into chains of the given lengths
# Where a cut would split a pair or leave a spare flop last in a chain, the
# nearest flop of the same clock that may end a chain is moved in at the cut:
# from behind the pair, into the next chain's share, when the cut splits it,
# and from in front of it otherwise. The lengths do not change.
proc spare_safe_cuts {walk lengths} {
  set first 0
  foreach length $lengths next_length [lrange $lengths 1 end] {
    set last [expr {$first + $length - 1}]
    set next_last [expr {$last + ($next_length eq "" ? 0 : $next_length)}]
    set entry [lindex $walk $last]
    if {[spare_flop $entry]} {
      set clock [lindex $entry 0]
      set split [regexp {0$} [[lindex $entry end] getName]]
      set found -1
      if {$split} {
        for {set index [expr {$last + 2}]} {$index <= $next_last} {incr index} {
          set candidate [lindex $walk $index]
          if {[lindex $candidate 0] eq $clock && [may_end_chain $candidate]} {
            set found $index
            break
          }
        }
      } else {
        for {set index [expr {$last - 2}]} {$index >= $first} {incr index -1} {
          set candidate [lindex $walk $index]
          if {[lindex $candidate 0] eq $clock && [may_end_chain $candidate]} {
            set found $index
            break
          }
        }
      }
      if {$found < 0} {
        error "scan: no flop of $clock to end the chain in place of [[lindex $entry end] getName]"
      }
      set candidate [lindex $walk $found]
      set walk [linsert [lreplace $walk $found $found] $last $candidate]
    }
    set first [expr {$last + 1}]
  }
  return $walk
}
