# Trimmed copy of a layout in which a synchronizer's first stage has no flop of its own clock to follow it

# BUILD is a scratch folder, since the settings make a reports folder in it
foreach name {BUILD DEF OUT} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "scan_reorder_bad: FAIL: set $name"
    exit 1
  }
}

set root_dir [file normalize [file join [file dirname [info script]] ../../..]]
source $root_dir/flow/settings.tcl

set clock [env_or CLOCK reg_clk]

# Every flavour, since the clock tree and the repairs may use any of them
read_lef $tech_lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $env(DEF)
set block [ord::get_db_block]

# Clock port behind a net, through the buffers, inverters and gates of its tree
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Every scan flop of the clock goes but the first stages
set kept {}
set removed 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[clock_port [[$inst findITerm CLK] getNet]] ne $clock} {
    continue
  }
  if {[regexp {sync1_q} [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  odb::dbInst_destroy $inst
  incr removed
}
if {[llength $kept] == 0 || $removed == 0} {
  puts "scan_reorder_bad: FAIL: $clock has [llength $kept] first stages and $removed other scan flops in $env(DEF)"
  exit 1
}

write_def $env(OUT)
puts "scan_reorder_bad: $removed scan flops of $clock removed, [llength $kept] first stages kept: [join $kept {, }]"
puts "scan_reorder_bad: wrote $env(OUT)"
