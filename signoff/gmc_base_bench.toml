# terrapin-gmc: the extra bench of gmc, gmc_fast and gmc3

# The directed runs of the map-out FIFO at a new pass, of the pass-held START refusal and
# of the register-side reset against a START, the results crossing and an encode pass.
# The sign-off's bench takes twelve runs at most and the design's twelve stand, so these
# twelve are a second bench of the same file, counted for coverage and mutants. It takes
# the lane count and top from the design's defines (designs/gmc3.json gives GMC_LANES and
# GMC_TOP at its top level for this). The sign-off's bench check does not judge these
# runs: make check-directed-runs does, on the RTL and on the final netlist, at the build's
# lane count.
[[extra_bench]]
top = "gmc_tb"
files = ["tb/models/fakeram_256x128.sv", "tb/models/fakeram_256x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv",
         "tb/models/AO22x1_ASAP7_75t_L.sv", "tb/gmc_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=map_drop_edge", "+test=map_held", "+test=map_verify_tail", "+test=map_drop_reset", "+test=map_held_reg_reset",
            "+test=pass_held_reg_reset", "+test=pass_held_sweep", "+test=pass_held_config", "+test=pass_held_pix_reset",
            "+test=reg_reset_start_edge", "+test=reg_reset_results_edge", "+test=reg_reset_encode_start"]
