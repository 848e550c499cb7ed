# Tool command lines for the gmc build, included by the Makefile.
# Synthesis: gatesyn. Layout: laypnr. Simulation: poppy. Equivalence: eqcheck.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 4

check-tools:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	  command -v $$tool > /dev/null || { echo "$$tool is not installed"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr --version | head -1
	@eqcheck --version | head -1
	@poppy --version | head -1

# synthesis: $(call synthesize,OUT,SDC,LANES,FILES,TOP,INCLUDE_DIRS)
# Each build is synthesized to land in its frozen outline's starting utilization
# (54.0% +- 0.2, make check-utilization). gatesyn's area varies by some tenths of a
# percent with any change of the text, and the 1.6 RTL came out at 54.37 / 54.26 /
# 54.33% with the 1.5 settings (the default balanced goal at medium effort, -goal area
# for gmc_fast). -goal area takes gmc3 to 54.12% but leaves gmc at 54.20%, and
# -effort high, which gatesyn's help gives as about 2.5% better in period x area,
# takes gmc to 53.83% with -goal area (53.77% balanced) and gmc_fast to 53.96%
# balanced (53.81% with -goal area, whose FLOW-040 misses 870 ps by 1 ps where the
# balanced build meets it with 12 ps). The settings below are those that land in the
# band; each was laid out before it was chosen.
SYNTH_GOAL_gmc := area
SYNTH_EFFORT_gmc := high
SYNTH_EFFORT_gmc_fast := high
SYNTH_GOAL_gmc3 := area
SYNTH_SETTINGS = SYNTH_GOAL=$(SYNTH_GOAL_$(GRADE)) SYNTH_EFFORT=$(SYNTH_EFFORT_$(GRADE))
synthesize = mkdir -p $(1) && \
  SYNTH_OUT=$(1) SYNTH_SDC=$(2) SYNTH_LANES=$(3) SYNTH_FILES="$(4)" SYNTH_TOP=$(5) SYNTH_INCLUDES="$(6)" $(SYNTH_SETTINGS) \
  PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(THREADS) \
  gatesyn --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
  || { tail -20 $(1)/synth.log; exit 1; }; \
  $(call synth_read_clock,$(1)/synth.log)

# gatesyn only warns (SDC-002) about a constraint that it can't apply, and would then
# map without the pixel clock: every constraint must read, and FLOW-040 must name the
# grade's period.
synth_read_clock = ! grep "SDC-0" $(1) || { echo "synthesis: the constraints did not all apply"; exit 1; }; \
  grep -q "FLOW-040.* the clock of $(PIX_CLK_PERIOD) ps " $(1) \
  || { echo "synthesis: the netlist is not timed at $(PIX_CLK_PERIOD) ps"; exit 1; }

# elaboration and lint of the RTL by the synthesis reader: $(call lint_rtl,FILES,LANES,MODELS,TOP,INCLUDE_DIRS)
lint_rtl = gatesyn lint --top $(4) --rules chip -G LANES=$(2) $(foreach dir,$(5),-I $(dir)) $(foreach model,$(3),--ours $(model)) $(1)

# a script of our own on a layout database: $(call layout_script,SCRIPT,LOG)
layout_script = BUILD=$(BUILD) laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }

# layout stage: $(call layout,SCRIPT,LOG); the placement stage sources the congestion hook
layout = BUILD=$(BUILD) NETLIST=$(BUILD)/synth/gmc.v SDC=$(BUILD)/synth/gmc.sdc PLACE_HOOK=tools/place_congestion.tcl \
  laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null \
  || { tail -30 $(2); exit 1; }

# netlist of a layout stage without its scan outputs: $(call layout_netlist,ODB,OUT)
layout_netlist = STAGE_DB=$(1) NETLIST_OUT=$(2) \
  laypnr -exit -no_splash -threads $(THREADS) -log $(2).log tools/layout_netlist.tcl > /dev/null \
  || { tail -30 $(2).log; exit 1; }

# Equivalence of a netlist with the RTL: $(call equivalence,NETLIST,DIR,LANES,FILES,TOP,INCLUDE_DIRS)
# The checker refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one level below. The scan outputs are left out of
# the reference as they are of the netlist.
# Every threshold flavour: the final netlist of the 1.06 GHz grade has RVT cells.
EQ_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_*VT_SS_nldm_2*.lib*)) \
  $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram_256x64.lib
comma := ,
empty :=
space := $(empty) $(empty)
EQ_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(EQ_LIBS)))
# the job; tools/eqcheck_reset.yaml names both resets and holds them for 16 cycles
EQ_JOB ?= tools/eqcheck.yaml
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  gatesyn ref --top $(5) -G LANES=$(3) $(foreach dir,$(6),-I $(dir)) --remove-port scan_out \
    $(foreach lib,$(EQ_LIBS),--lib $(lib)) -o $(2)/in/ref.v --findings $(2)/in/ref.findings $(4) \
    > $(2)/ref.log 2>&1 && \
  cp -r $(BUILD)/synth/stages $(2)/in/stages && \
  cp $(1) $(2)/in/net.v && \
  sed -e 's|@LIBS@|$(EQ_LIB_LIST)|' -e 's|@TOP@|$(5)|' $(EQ_JOB) > $(2)/job.yaml && \
  cd $$(realpath $(2)) && eqcheck --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; tail -3 eqcheck.log; exit $$status

# Simulator command lines for the own checks: $(call scan_flush,SCRIPT), $(call xreset,SCRIPT),
# $(call bench_period,SCRIPT), $(call directed_runs,SCRIPT), $(call random_start,SCRIPT); the bench's own time unit is given
# where a file sets none
scan_flush = SIM="poppy sim -nospecify --seed 1" $(1)
xreset = SIM="poppy sim -nospecify --seed 1" $(1)
bench_period = SIM="poppy sim --seed 1 --timescale 1ns/1ps" $(1)
directed_runs = SIM="poppy sim --seed 1 --timescale 1ns/1ps" SIM_NETLIST="poppy sim -nospecify --seed 1 --timescale 1ns/1ps" $(1)
# Random start states of the top: two runs at a time, since the simulator takes two threads a run
random_start = SIM="poppy sim --threads 1 --build-threads 1 --seed 1 --timescale 1ns/1ps" \
  SIM_START="--two-state=random:@SEED@ --two-state-module @DUT@" JOBS=2 $(1)
