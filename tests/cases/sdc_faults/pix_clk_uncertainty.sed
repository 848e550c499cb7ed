# pix_clk setup uncertainty 1 ps larger
s/^set_clock_uncertainty -setup \([0-9.]*\) \[get_clocks pix_clk\]$/set_clock_uncertainty -setup [expr {\1 + 1}] [get_clocks pix_clk]/
