# no hold exception on the crossings from pix_clk to reg_clk
/^set_false_path -hold -from \[get_clocks pix_clk\] -to \[get_clocks reg_clk\]$/d
