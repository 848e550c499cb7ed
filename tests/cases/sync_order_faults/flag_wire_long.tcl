# pass_held_q's wire 1,200 ps long
# That is more than a pix_clk period at either grade, so the flag reaches its
# synchronizer after the results' request.
set fault_pair flag_before_request
set flag_register [get_cells {u_pass_ctrl.pass_held_q$*}]
if {[llength $flag_register] != 1} {
  error "[llength $flag_register] registers match u_pass_ctrl.pass_held_q"
}
set flag_output [get_pins -of_objects $flag_register -filter "direction == output"]
set flag_loads [get_pins -quiet -of_objects [get_nets -of_objects $flag_output] -filter "direction == input"]
if {![llength $flag_loads]} {
  error "u_pass_ctrl.pass_held_q drives no pin"
}
foreach load $flag_loads {
  set_assigned_delay -net -from $flag_output -to $load 1200
}
