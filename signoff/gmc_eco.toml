# gmc_eco, release 1.3 of gmc: the functional ECO of the map-out FIFO on the routed
# layout of gmc release 1.2
include = ["signoff/gmc_eco.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_eco_block.toml", "signoff/gmc_eco_bench.toml"]
design = "designs/gmc_eco.json"

[files]
synth = "build/gmc_eco/copies.v"
def = "build/gmc_eco/final.def"
gds = "build/gmc_eco/final.gds"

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
start = "build/gmc/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the changed registers' old cones, swept as dead (placement)
  "_051050_", "_051051_", "_051052_", "_051053_", "_051054_", "_051055_",
  "_051056_", "_051057_", "_051058_", "_051059_", "_051060_", "_051061_",
  "_051062_", "_056157_", "_056170_", "_056171_", "_056172_", "_056174_",
  "_056175_", "_064602_", "_064603_", "_064604_", "_064605_", "_064606_",
  "_064607_", "_064608_", "_064609_", "_064610_", "_064611_", "_064612_",
  "_064613_", "_064614_", "_064615_", "_064616_", "_064617_", "_064618_",
  "_064619_", "_064620_", "_064621_", "_071569_", "_071570_", "_071571_",
  "_071572_", "_071573_", "_071574_", "_071575_", "_071576_", "_071577_",
  "_071578_", "_071579_", "_071580_", "_071581_", "_071582_", "_072355_",
  "_072356_", "_072357_", "_072358_", "_072359_", "_072360_", "_072361_",
  "_072362_", "_072363_", "_072364_", "_072365_", "_072366_", "_072367_",
  "_072368_", "_072381_", "_072382_", "_072578_", "_073319_", "_073320_",
  "_073321_", "_073322_", "_073323_", "_073324_", "_073325_", "_073326_",
  "_073327_", "_073328_", "_073329_", "_073330_", "_073331_", "_073332_",
  "_073333_", "_073334_", "_073335_", "_073336_", "_073337_", "_073338_",
  "_085570_", "_085572_", "_085573_", "_085574_", "_086244_", "_086245_",
  "_086246_", "_086247_", "_086248_", "_086249_", "_086250_", "_086251_",
  "_086252_", "_086253_", "_086254_", "_086255_", "_086256_", "_086257_",
  "_086258_", "_086263_", "_086264_", "_086265_", "_086266_", "_086267_",
  "_086268_", "_086269_", "_086270_", "_086271_", "_086272_", "_086273_",
  "_086410_", "_086456_", "_086498_", "hold4595", "rebuffer1050", "rebuffer1072",
  "rebuffer1074", "rebuffer1075", "rebuffer1076", "rebuffer1077", "rebuffer1078", "rebuffer2716",
  # the map_held synchronizer's two new flops on reg_clk (clock_tree)
  "u_map_held_sync.sync1_q$_SDFF_PP1_", "u_map_held_sync.sync2_q$_SDFF_PP1_",
]
reason = "release 1.3 changes the map-out FIFO's logic, the command refusal and STATUS by a patch of the routed database. The removed cells are the gates of the changed registers' old cones, swept as dead, and the added flops are the two new stages of the map_held synchronizer on reg_clk"
