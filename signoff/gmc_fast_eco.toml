# gmc_fast_eco, release 1.3 of the 1.15 GHz grade: the functional ECO of the map-out FIFO
# on the routed layout of gmc_fast release 1.2
include = ["signoff/gmc_fast_eco.limits.toml", "signoff/gmc_block.toml", "signoff/gmc_eco_block.toml", "signoff/gmc_eco_bench.toml"]
design = "designs/gmc_fast_eco.json"

[files]
synth = "build/gmc_fast_eco/copies.v"
def = "build/gmc_fast_eco/final.def"
gds = "build/gmc_fast_eco/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/gmc_func.sdc"]
vars = { PIX_CLK_PERIOD = "870" }

[[mode]]
name = "shift"
sdc = ["constraints/gmc_shift.sdc"]

# The ECO starts from the released level's final layout, rebuilt by the released flow
# in the same checkout.
[frozen]
start = "build/gmc_fast/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the changed registers' old cones, swept as dead (placement)
  "_050654_", "_050655_", "_050656_", "_050657_", "_050658_", "_050659_",
  "_050660_", "_050662_", "_050663_", "_050666_", "_054267_", "_054268_",
  "_054280_", "_054281_", "_055729_", "_055730_", "_055731_", "_055732_",
  "_055733_", "_064136_", "_064137_", "_064138_", "_064139_", "_064140_",
  "_064141_", "_064142_", "_064143_", "_064144_", "_064145_", "_064146_",
  "_064147_", "_064148_", "_064149_", "_064150_", "_064151_", "_064152_",
  "_064153_", "_064154_", "_064155_", "_071086_", "_071087_", "_071088_",
  "_071089_", "_071090_", "_071091_", "_071092_", "_071093_", "_071094_",
  "_071095_", "_071096_", "_071097_", "_071098_", "_071099_", "_071833_",
  "_071834_", "_071835_", "_071836_", "_071837_", "_071838_", "_071839_",
  "_071840_", "_071841_", "_071842_", "_071843_", "_071844_", "_071845_",
  "_071846_", "_071860_", "_071861_", "_072735_", "_072752_", "_072753_",
  "_072754_", "_072755_", "_072756_", "_072757_", "_072758_", "_072759_",
  "_072760_", "_072761_", "_072762_", "_072763_", "_072764_", "_072765_",
  "_072766_", "_072767_", "_072768_", "_072769_", "_072771_", "_072773_",
  "_085574_", "_085575_", "_085576_", "_085577_", "_085578_", "_085579_",
  "_085580_", "_085581_", "_085583_", "_085584_", "_085585_", "_085586_",
  "_085587_", "_085588_", "_085589_", "_085590_", "_085591_", "_085592_",
  "_085593_", "_085596_", "_085601_", "_085602_", "_085603_", "_085604_",
  "_085605_", "_085606_", "_085607_", "_085608_", "_085609_", "_085775_",
  "_085872_", "_085874_", "_085903_", "hold4909", "rebuffer1032", "rebuffer1033",
  "rebuffer1063", "rebuffer1064", "rebuffer1065", "rebuffer1066", "rebuffer1067", "rebuffer1068",
  "remap2623", "remap2624", "remap2640", "remap2641", "remap2662", "remap2663",
  # the map_held synchronizer's two new flops on reg_clk (clock_tree)
  "u_map_held_sync.sync1_q$_SDFF_PP1_", "u_map_held_sync.sync2_q$_SDFF_PP1_",
]
reason = "release 1.3 changes the map-out FIFO's logic, the command refusal and STATUS by a patch of the routed database. The removed cells are the gates of the changed registers' old cones, swept as dead, and the added flops are the two new stages of the map_held synchronizer on reg_clk"
