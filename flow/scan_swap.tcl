# Scan flop swap, sourced by flow/floorplan.tcl.
# Every DFFHQN flop becomes the scan master with SE on scan_en, and SI stays
# open until the chains are stitched after global placement.

set block [ord::get_db_block]
set scan_cell [[ord::get_db] findMaster $scan_master]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  if {[regexp {^(DFF|DHL|DLL|SDF)} $master_name] && ![string match DFFHQN* $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  if {![string match DFFHQN* $master_name]} {
    continue
  }

  # Same name, same nets: only the cell changes
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

puts "scan swap: $swapped flops now $scan_master"
if {[llength $refused] > 0} {
  error "scan swap: flops without a scan twin: [lrange $refused 0 9]"
}
