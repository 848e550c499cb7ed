# gmc_fast, the 1.15 GHz grade of the same block in the same outline
include = ["signoff/gmc_fast.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_base_bench.toml", "signoff/gmc_faults.toml"]
design = "designs/gmc_fast.json"

[files]
synth = "build/gmc_fast/copies.v"
def = "build/gmc_fast/final.def"
gds = "build/gmc_fast/final.gds"

# The pixel clock's period in ps is set here: the func constraints read it, and the
# build reads it from this file for synthesis and layout. The design description's
# pixel clock has the same period, so the bench, gate simulation, coverage, mutants and
# the power workload run at it; the build stops if the two differ.
[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]

