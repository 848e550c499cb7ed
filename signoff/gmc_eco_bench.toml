# terrapin-gmc: the runs that the ECO levels add to their bench for the map-out FIFO at
# a new pass. The design's bench already has twelve runs, so these stand as a second
# bench of the same file. It takes the lane count and top from the design's defines
# (designs/gmc3_eco.json gives GMC_LANES and GMC_TOP at its top level for this).
[[extra_bench]]
top = "gmc_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
         "tb/models/AO22x1_ASAP7_75t_L.sv", "build/eco/src/tb/gmc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_drop_edge", "+test=map_held", "+test=map_verify_tail", "+test=map_drop_reset", "+test=map_held_reg_reset"]
