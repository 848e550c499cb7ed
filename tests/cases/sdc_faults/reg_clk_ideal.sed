# reg_clk left ideal
/^set_propagated_clock \[get_clocks reg_clk\]$/d
