# gmc, the 1.06 GHz grade (release 1.0)
include = ["signoff/gmc.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_base_bench.toml", "signoff/gmc_faults.toml"]
design = "design.json"

[files]
synth = "build/gmc/copies.v"
def = "build/gmc/final.def"
gds = "build/gmc/final.gds"

# The pixel clock's period in ps is set here alone: the func constraints read it, and
# the build reads it from this file for synthesis and layout.
[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]
