# gmc_fast, the 1.15 GHz grade of the same block in the same outline
include = ["signoff/gmc_fast.limits.toml", "signoff/gmc_block.toml"]
design = "design.json"

[files]
synth = "build/gmc_fast/copies.v"
def = "build/gmc_fast/final.def"
gds = "build/gmc_fast/final.gds"

# The pixel clock's period in ps is set here alone: the func constraints read it, and
# the build reads it from this file for synthesis and layout.
[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]

# The workload runs the bench at this grade's period; the bench takes the first
# +period_ns it is given, and the power check fails if it differs from the func mode's.
[power]
workload = "test=workload +period_ns=0.870"
