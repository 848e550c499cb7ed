# terrapin-gmc: the limits of gmc3_metal, the metal-only ECO on the layout of the
# three-lane derivative gmc3. The same limits as gmc3.
kind = "block"
kit = "asap7"

# about 56,000 cells at three lanes by the trial synthesis of the lane count;
# the ceiling allows for synthesis settings
cells = 112000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis figures for the macros, which have no power model of their own: the
# specification's 5 mW and 3 mW at two lanes, scaled by 3/2 to three lanes' access rate.
# An upper bound: the scale is applied to the whole figure, leakage and clock included.
[power]
macro_mw.fakeram_256x128 = 7.5
macro_mw.fakeram_256x64 = 4.5

# clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps
[[timing.clock]]
name = ["pix_clk"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 3.759
uncertainty_ns = [0.008, 0.1128]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# port budgets by interface
[[timing.port]]
name = ["hdr_*", "sdr_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["map_out_*", "map_in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# drivers and loads at every port
[[timing.port]]
name = ["pix_clk", "reg_clk"]
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# sustained throughput of the workload run, in accepted pixels per cycle: three a cycle,
# less the part-filled beat at each line end where three doesn't divide the width (at most
# 2.977 for 256 pixels), and the verify pass's wait for the first map row (about 9 cycles)
[[goal]]
figure = "bench_pixels_per_cycle"
min = 2.96

# outline frozen with gmc3's RTL: die 207.36 x 129.60 um, 1.6:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26873.2
max = 26874.7
