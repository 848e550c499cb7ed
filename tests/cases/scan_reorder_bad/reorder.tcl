# Scan reorder on a layout in DEF, which must stop on a first stage that ends its clock's flops

# BUILD is a scratch folder, since the settings make a reports folder in it
foreach name {BUILD DEF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "scan_reorder_bad: FAIL: set $name"
    exit 1
  }
}

set root_dir [file normalize [file join [file dirname [info script]] ../../..]]
source $root_dir/flow/settings.tcl

read_lef $tech_lef
foreach tag {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform_dir/lef/$macro.lef
}
read_def $env(DEF)
set block [ord::get_db_block]

# The reorder is sourced as the clock tree stage sources it, at the top level,
# because its procs read the walk's tables as globals.
set failed [catch {source $flow_dir/scan_reorder.tcl} message]

set expected {^scan reorder: \S*sync1_q\S* ends its clock's flops in a chain, with none to follow it$}
if {!$failed} {
  puts "scan_reorder_bad: FAIL: the reorder stitched every chain without stopping"
  exit 1
}
if {![regexp $expected $message]} {
  puts "scan_reorder_bad: FAIL: the reorder stopped with another message: $message"
  exit 1
}
puts "scan_reorder_bad: PASS: the reorder stopped with \"$message\""
