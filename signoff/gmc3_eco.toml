# gmc3_eco, release 1.3 of the three-lane derivative: the functional ECO of the map-out
# FIFO on the routed layout of gmc3 release 1.2
include = ["signoff/gmc3_eco.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_eco_block.toml", "signoff/gmc_eco_bench.toml"]
design = "designs/gmc3_eco.json"

[files]
synth = "build/gmc3_eco/copies.v"
def = "build/gmc3_eco/final.def"
gds = "build/gmc3_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "943" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]

# The ECO starts from the released level's final layout, rebuilt by the released flow
# in the same checkout.
[frozen]
start = "build/gmc3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the changed registers' old cones, swept as dead (placement)
  "_076676_", "_076707_", "_088219_", "_089024_", "_089160_", "_089730_",
  "_089800_", "_089801_", "_089893_", "_094396_", "_099035_", "_099036_",
  "_099260_", "_099261_", "_099262_", "_099263_", "_099407_", "_099916_",
  "_099917_", "_099920_", "_099921_", "_099922_", "_099923_", "_099924_",
  "_099925_", "_099926_", "_099927_", "_099928_", "_099929_", "_102364_",
  "_102675_", "_102694_", "_104961_", "_105097_", "_105098_", "_105130_",
  "_105277_", "_105278_", "_105279_", "_105508_", "_105509_", "_105510_",
  "_105553_", "_105554_", "_105555_", "_105556_", "_105557_", "_105558_",
  "_105559_", "_105560_", "_105561_", "_105562_", "_105563_", "_105564_",
  "_105784_", "_105785_", "_105786_", "_105787_", "_105788_", "_105789_",
  "_105790_", "_105791_", "_105792_", "_105793_", "_105794_", "_105795_",
  "_105796_", "_105797_", "_105798_", "_105799_", "_105853_", "_105856_",
  "_105857_", "_105858_", "_105859_", "_105860_", "_105861_", "_105862_",
  "_105863_", "_105864_", "_105865_", "_105866_", "_105867_", "_105868_",
  "_105869_", "_105870_", "_105871_", "_105872_", "_105873_", "_105874_",
  "_107739_", "_107740_", "_107741_", "_107742_", "_107743_", "_107744_",
  "_107745_", "_107746_", "_107747_", "_107748_", "_107749_", "_107750_",
  "_109081_", "_109093_", "_109094_", "_109627_", "_109758_", "_109955_",
  "_109956_", "_109957_", "_109958_", "_109959_", "_109960_", "_110128_",
  "_110129_", "_110130_", "_110131_", "_110241_", "_111169_", "_111171_",
  "hold5140", "rebuffer1039", "rebuffer1040", "rebuffer1041", "rebuffer1204", "rebuffer1205",
  "rebuffer1206", "rebuffer278",
  # the map_held synchronizer's two new flops on reg_clk (clock_tree)
  "u_map_held_sync.sync1_q$_SDFF_PP1_", "u_map_held_sync.sync2_q$_SDFF_PP1_",
]
reason = "release 1.3 changes the map-out FIFO's logic, the command refusal and STATUS by a patch of the routed database. The removed cells are the gates of the changed registers' old cones, swept as dead, and the added flops are the two new stages of the map_held synchronizer on reg_clk"
