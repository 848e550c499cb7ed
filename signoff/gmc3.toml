# gmc3, the three-lane derivative of the block at 1.06 GHz, in an outline of its own
include = ["signoff/gmc3.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_base_bench.toml", "signoff/gmc_faults.toml"]
design = "designs/gmc3.json"

[files]
synth = "build/gmc3/copies.v"
def = "build/gmc3/final.def"
gds = "build/gmc3/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]
