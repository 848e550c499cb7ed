# terrapin-gmc: the limits of gmc_metal, the metal-only ECO on the layout of gmc.
# The same limits as gmc: the ECO keeps its clocks, outline and targets.
kind = "block"
kit = "asap7"

# planned size is about 48,000 cells; the ceiling allows for synthesis settings
cells = 96000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# IR analysis figures for the macros, which have no power model of their own
[power]
macro_mw.fakeram_256x128 = 5.0
macro_mw.fakeram_256x64 = 3.0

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

# sustained throughput of the workload run, in accepted pixels per cycle
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.98

# outline frozen with the RTL: die 192.24 x 120.15 um, 1.6:1 at 54% starting utilization
[[goal]]
figure = "die_area_um2"
min = 23097.0
max = 23098.5
