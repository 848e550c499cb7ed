# gmc3_metal, release 1.5 of the three-lane gmc3 at 1.06 GHz: the metal-only ECO that refuses a START while the
# pixel side still holds a pass, on the final layout of gmc3 through its spare cells
include = ["signoff/gmc3_metal.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_metal_block.toml", "signoff/gmc_metal_faults.toml"]
design = "designs/gmc3_metal.json"

[files]
synth = "build/gmc3_metal/copies.v"
def = "build/gmc3_metal/final.def"
gds = "build/gmc3_metal/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]

# The ECO starts from the base build's final layout, made by the same checkout. Only
# wires and vias on the signal layers may change: every cell, fill included, keeps its
# master and place, and the supply straps and their vias above M7 stay as they are.
[frozen]
start = "build/gmc3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.5's fix is a metal-only ECO through the spare cells that the base layout carries: pins move between nets, and the touched nets are routed again"
