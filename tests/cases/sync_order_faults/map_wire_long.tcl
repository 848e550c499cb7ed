# out_valid_q's wire 1,200 ps long
# That is more than a pix_clk period at either grade, so the last map beat reaches
# MAP_HELD's synchronizer after the pass flag has fallen.
set fault_pair map_before_flag
set valid_register [get_cells {u_encode.u_fifo.out_valid_q$*}]
if {[llength $valid_register] != 1} {
  error "[llength $valid_register] registers match u_encode.u_fifo.out_valid_q"
}
set valid_output [get_pins -of_objects $valid_register -filter "direction == output"]
set valid_loads [get_pins -quiet -of_objects [get_nets -of_objects $valid_output] -filter "direction == input"]
if {![llength $valid_loads]} {
  error "u_encode.u_fifo.out_valid_q drives no pin"
}
foreach load $valid_loads {
  set_assigned_delay -net -from $valid_output -to $load 1200
}
