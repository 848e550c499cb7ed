# gmc_respin: the patched RTL of release 1.3 through gmc's whole flow, with no ECO. It
# shows that the change closes from its RTL too, and is no release level: it has no
# locked limits of its own and is run without the lock check, against gmc's limits.
include = ["signoff/gmc_eco.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_eco_block.toml", "signoff/gmc_eco_bench.toml"]
design = "designs/gmc_eco.json"

[files]
synth = "build/gmc_respin/copies.v"
def = "build/gmc_respin/final.def"
gds = "build/gmc_respin/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]
