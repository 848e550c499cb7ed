# gmc block build

# Builds: the speed grades gmc (1.06 GHz, release 1.0) and gmc_fast (1.15 GHz), the same
# two-lane RTL in the same outline, and gmc3, the three-lane derivative at 1.06 GHz. Each
# has its sign-off configuration signoff/GRADE.toml, which sets the pixel clock period
# for synthesis, layout and sign-off and names the design description that gives the top
# (gmc or gmc3, which differ in their lane count alone), and a build folder of its own:
# make GRADE=gmc3 ...
#
# The scripts of the ECOs of earlier releases (the 1.3 ECO and the metal-only levels of
# 1.5) stay in the tree but not in this build; they run at the release commits that the
# README names.
GRADES := gmc gmc_fast gmc3
GRADE ?= gmc
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE must be one of $(GRADES), not $(GRADE))
endif
CONFIG := signoff/$(GRADE).toml
BUILD := build/$(GRADE)
PIX_CLK_PERIOD := $(shell python3 scripts/grade_period.py $(CONFIG))
ifeq ($(PIX_CLK_PERIOD),)
$(error $(CONFIG) gives no pixel clock period)
endif
export PIX_CLK_PERIOD
DESIGN := $(shell python3 scripts/grade_design.py $(CONFIG) design)
TOP := $(shell python3 scripts/grade_design.py $(CONFIG) top)
LANES := $(shell python3 scripts/grade_design.py $(CONFIG) lanes)
DEFINES := $(shell python3 scripts/grade_design.py $(CONFIG) defines)
INC_DIRS := $(shell python3 scripts/grade_design.py $(CONFIG) inc)
ifeq ($(TOP),)
$(error $(CONFIG) gives no design description with a top)
endif
export TOP
GRADE_SETTINGS := PIX_CLK_PERIOD=$(PIX_CLK_PERIOD) TOP=$(TOP)
PICTURE_gmc := doc/layout.png
PICTURE_gmc_fast := doc/layout_fast.png
PICTURE_gmc3 := doc/layout_gmc3.png
.DEFAULT_GOAL := all
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
# The include files are listed by the shell when the stamp is made.
RTL_INCLUDES := $(addsuffix /*.svh,$(INC_DIRS))
CELL_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/models/AO22x1_ASAP7_75t_L.sv

LAYOUT_STAGES := floorplan pdn place cts route eco balance
FLOW_COMMON := flow/settings.tcl
CORNERS := slow fast
CORNER_TAG_slow := ss
CORNER_TAG_fast := ff

.PHONY: all check-tools rtl-lint synth floorplan pdn place cts route eco balance final handoff picture equivalence equivalence-final congestion-map \
        bench early floorplan-check model-test checks ci ci-layout signoff model tables cases clean FORCE
.DELETE_ON_ERROR:

all: handoff

# Content stamps
# A stamp holds the sha256 of a stage's inputs and its settings. It is rewritten only
# when that text changes, so a stage is redone when its inputs' content changes and
# never for a new date alone (a fresh checkout, a touched file).
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(BUILD)/stamps/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(RTL_INCLUDES) tools/synth.tcl constraints/gmc_func.sdc,LANES=$(LANES) $(GRADE_SETTINGS) $(SYNTH_SETTINGS))

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/gmc.v FORCE
	$(call stamp,$(BUILD)/synth/gmc.v $(BUILD)/synth/gmc.sdc flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/place.sum: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl flow/spare_chains.tcl tools/place_congestion.tcl $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/cts.sum: $(BUILD)/place.odb FORCE
	$(call stamp,$(BUILD)/place.odb flow/cts.tcl flow/enable_copies.tcl flow/scan_reorder.tcl flow/spare_chains.tcl constraints/gmc_func.sdc constraints/gmc_shift.sdc $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/route.sum: $(BUILD)/cts.odb FORCE
	$(call stamp,$(BUILD)/cts.odb flow/route.tcl constraints/gmc_func.sdc constraints/gmc_shift.sdc $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/eco.sum: $(BUILD)/route.odb $(foreach corner,$(CORNERS),$(BUILD)/route_$(corner).spef) FORCE
	$(call stamp,$(BUILD)/route.odb $(foreach corner,$(CORNERS),$(BUILD)/route_$(corner).spef) flow/eco.tcl constraints/gmc_shift.sdc $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/balance.sum: $(BUILD)/eco.odb FORCE
	$(call stamp,$(BUILD)/eco.odb $(BUILD)/eco.spef flow/balance.tcl $(FLOW_COMMON),$(GRADE_SETTINGS))

$(BUILD)/stamps/final.sum: $(BUILD)/balance.odb FORCE
	$(call stamp,$(BUILD)/balance.odb flow/finish.tcl $(FLOW_COMMON),$(GRADE_SETTINGS))

# RTL checks at every lane count
rtl-lint:
	@for lanes in 1 2 3; do \
	  echo "lint LANES=$$lanes"; \
	  verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL $(addprefix -I,$(INC_DIRS)) \
	    --top-module $(TOP) -GLANES=$$lanes $(RTL_FILES) $(CELL_MODELS) || exit 1; \
	  yosys -q -p "read_slang --top $(TOP) -G LANES=$$lanes $(addprefix -I ,$(INC_DIRS)) $(RTL_FILES) $(CELL_MODELS)" || exit 1; \
	  $(call lint_rtl,$(RTL_FILES),$$lanes,$(CELL_MODELS),$(TOP),$(INC_DIRS)) || exit 1; \
	done

# Synthesis
synth: $(BUILD)/synth/gmc.v

$(BUILD)/synth/gmc.v: $(BUILD)/stamps/synth.sum
	$(call synthesize,$(BUILD)/synth,constraints/gmc_func.sdc,$(LANES),$(RTL_FILES),$(TOP),$(INC_DIRS))
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

$(BUILD)/synth/gmc.sdc: $(BUILD)/synth/gmc.v

# Layout
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
eco: $(BUILD)/eco.odb
balance: $(BUILD)/balance.odb
final: $(BUILD)/final.odb

$(BUILD)/%.odb: $(BUILD)/stamps/%.sum
	@mkdir -p $(BUILD)/logs
	$(call layout,flow/$*.tcl,$(BUILD)/logs/$*.log)

$(BUILD)/%.def: $(BUILD)/%.odb ;

# Parasitics of the routed database for the ECO, one corner a session
$(BUILD)/route_%.spef: $(BUILD)/route.odb flow/finish.tcl
	FINISH_FROM=route CORNER=$* $(call layout,flow/finish.tcl,$(BUILD)/logs/route_$*.log)

# Fill, final database, netlist and abstract
$(BUILD)/final.odb: $(BUILD)/stamps/final.sum
	FINISH_FROM=balance $(call layout,flow/finish.tcl,$(BUILD)/logs/final.log)

$(BUILD)/copies.v: $(BUILD)/cts.odb ;

$(BUILD)/final.def $(BUILD)/final.v $(BUILD)/final.lef: $(BUILD)/final.odb ;

# Timing views and parasitics of the final database, one corner a session
# Each build's libraries are named by build and corner (gmc_ss, gmc_fast_ff, gmc3_ss),
# so that no library name is also the name of a build.
$(BUILD)/final_%.lib: $(BUILD)/final.odb scripts/view_names.py
	CORNER=$* $(call layout,flow/finish.tcl,$(BUILD)/logs/final_$*.log)
	python3 scripts/view_names.py liberty $@ $(GRADE)_$(CORNER_TAG_$*)

$(BUILD)/final_%.spef: $(BUILD)/final_%.lib ;

# GDS merge and the picture, by the open tools
$(BUILD)/final.gds: $(BUILD)/final.def scripts/gds_merge.py
	klayout -zz -rd def=$(BUILD)/final.def -rd out=$@ -rd platform=$(PLATFORM_DIR) -r scripts/gds_merge.py \
	  > $(BUILD)/logs/gds.log 2>&1 || { tail -20 $(BUILD)/logs/gds.log; exit 1; }

$(BUILD)/final.png: $(BUILD)/final.def flow/draw_final.tcl
	BUILD=$(BUILD) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/draw_final.tcl > $(BUILD)/logs/draw.log 2>&1

# The committed picture is cut to 64 colours to keep it small.
picture: $(BUILD)/final.png
	convert $(BUILD)/final.png -alpha off -colors 64 PNG8:$(PICTURE_$(GRADE))

# Constraints of each mode with the names and reference pins of the final layout
MODES := func shift

# The first line of each SDC view names its build.
$(BUILD)/final_%.sdc: $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final_slow.spef flow/write_sdc.tcl constraints/gmc_%.sdc scripts/view_names.py
	NETLIST=$(BUILD)/final.v MODE=$* $(call layout_script,flow/write_sdc.tcl,$(BUILD)/logs/write_sdc_$*.log)
	python3 scripts/view_names.py sdc $@ $(GRADE)

# Per-stage slack report. A spread over the limit still gives the report,
# and check-stages judges it.
$(BUILD)/final_stage_slack.rpt: $(BUILD)/final.def $(BUILD)/final_slow.spef $(BUILD)/final_func.sdc scripts/stage_balance.tcl
	@mkdir -p $(BUILD)/logs
	rm -f $@
	DEF=$(BUILD)/final.def SPEF=$(BUILD)/final_slow.spef SDC=$(BUILD)/final_func.sdc CORNER=slow REPORT=$@ \
	  $(OPENROAD_SCRIPT) scripts/stage_balance.tcl > $(BUILD)/logs/stage_slack.log 2>&1; \
	  test -s $@ || { tail -20 $(BUILD)/logs/stage_slack.log; exit 1; }

# Worst slack at each interface, both modes at both corners
$(BUILD)/final_port_slack.rpt: $(foreach mode,$(MODES),$(BUILD)/final_$(mode).sdc) \
  $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) $(BUILD)/final.v scripts/port_slack.tcl
	@mkdir -p $(BUILD)/logs
	rm -f $@
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final_$$corner.spef SDC=$(BUILD)/final_$$mode.sdc MODE=$$mode CORNER=$$corner \
	    sta -exit -no_splash -threads $(THREADS) scripts/port_slack.tcl > $(BUILD)/logs/port_slack_$${mode}_$$corner.log 2>&1 \
	    || { tail -5 $(BUILD)/logs/port_slack_$${mode}_$$corner.log; exit 1; }; \
	  grep "^port_slack:" $(BUILD)/logs/port_slack_$${mode}_$$corner.log >> $@.new; \
	done; done; mv $@.new $@

HANDOFF := $(BUILD)/final.gds $(BUILD)/final.lef $(BUILD)/final.v $(BUILD)/final.def \
  $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).lib $(BUILD)/final_$(corner).spef) \
  $(foreach mode,$(MODES),$(BUILD)/final_$(mode).sdc) $(BUILD)/final_stage_slack.rpt $(BUILD)/final_port_slack.rpt

handoff: $(HANDOFF)

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/place.odb
	$(call layout_netlist,$(BUILD)/place.odb,$(BUILD)/place.v)
	$(call equivalence,$(BUILD)/place.v,$(BUILD)/equivalence,$(LANES),$(RTL_FILES),$(TOP),$(INC_DIRS))

# The same proof on the final netlist, after the repairs of the tree, routing and ECO
equivalence-final: $(BUILD)/final.odb
	$(call layout_netlist,$(BUILD)/final.odb,$(BUILD)/final_eq.v)
	$(call equivalence,$(BUILD)/final_eq.v,$(BUILD)/equivalence_final,$(LANES),$(RTL_FILES),$(TOP),$(INC_DIRS))

# Sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff-bench-$(GRADE) -j $(THREADS)

# Congestion map of the router's first pass, before its extra rounds
congestion-map: $(BUILD)/cts.odb $(BUILD)/floorplan.def scripts/route_first_pass.tcl scripts/congestion_map.py
	SDC=$(BUILD)/synth/gmc.sdc REPORT=$(BUILD)/reports/route_first_congestion.rpt \
	  $(call layout_script,scripts/route_first_pass.tcl,$(BUILD)/logs/route_first_pass.log)
	python3 scripts/congestion_map.py $(BUILD)/reports/route_first_congestion.rpt --def $(BUILD)/floorplan.def \
	  > $(BUILD)/reports/route_first_map.txt || { cat $(BUILD)/reports/route_first_map.txt; exit 1; }
	cat $(BUILD)/reports/route_first_map.txt

early: $(BUILD)/place.def
	signoff run $(CONFIG) --early $(BUILD)/place.def

floorplan-check: $(BUILD)/place.odb
	@script=$$(ls scripts/check_floorplan.* 2> /dev/null | head -1); \
	case "$$script" in \
	  *.py) python3 $$script $(BUILD) ;; \
	  *.tcl) $(call layout_script,$$script,$(BUILD)/logs/check_floorplan.log) ;; \
	  *) echo "no floorplan check script in scripts/"; exit 1 ;; \
	esac

# The project's own measurements on the final layout
OPENROAD_SCRIPT = openroad -exit -no_splash -threads $(THREADS)

CHECKS := check-utilization check-vt check-clock check-stages check-fanout check-scan check-xreset check-sdc \
  check-bench-period check-directed-runs check-spares check-sync-order
.PHONY: $(CHECKS)
checks: $(CHECKS)

FLOORPLAN_DEF := $(BUILD)/floorplan.def

check-utilization: $(FLOORPLAN_DEF)
	@mkdir -p $(BUILD)/checks
	DEF=$(FLOORPLAN_DEF) $(OPENROAD_SCRIPT) scripts/utilization.tcl > $(BUILD)/checks/utilization.txt 2>&1; \
	  status=$$?; grep "^utilization:" $(BUILD)/checks/utilization.txt; exit $$status

VT_DEF = $(BUILD)/final.def
check-vt: $(VT_DEF)
	@mkdir -p $(BUILD)/checks
	python3 scripts/vt_mix.py $(VT_DEF) > $(BUILD)/checks/vt_mix.txt; \
	  status=$$?; cat $(BUILD)/checks/vt_mix.txt; exit $$status

# check-vt on a layout over the SLVT cap must fail
.PHONY: check-vt-faults
# Each build has its own folder, since CI runs two builds' checks side by side.
VT_FAULTS := $(BUILD)/vt-faults
check-vt-faults:
	@rm -rf $(VT_FAULTS) && mkdir -p $(VT_FAULTS)
	@if $(MAKE) --no-print-directory check-vt BUILD=$(VT_FAULTS) VT_DEF=tests/cases/vt_faults/over_cap.def \
	  > $(VT_FAULTS)/result.txt 2>&1; then \
	  cat $(VT_FAULTS)/result.txt; echo "check-vt-faults: FAIL: check-vt passed tests/cases/vt_faults/over_cap.def"; exit 1; fi
	@grep "slvt_pct" $(VT_FAULTS)/result.txt
	@echo "check-vt-faults: PASS: check-vt fails on tests/cases/vt_faults/over_cap.def"

check-clock: $(HANDOFF)
	@mkdir -p $(BUILD)/checks
	for corner in $(CORNERS); do \
	  DEF=$(BUILD)/final.def SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner $(OPENROAD_SCRIPT) scripts/clock_tree.tcl \
	    > $(BUILD)/checks/clock_$$corner.txt 2>&1 || status=1; \
	  grep "^clock_tree:" $(BUILD)/checks/clock_$$corner.txt; \
	done; exit $${status:-0}

# Launch order of the synchronized pass flag, results request, map beat and pixel reset
check-sync-order: $(BUILD)/final.def $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).spef) scripts/sync_order.tcl
	@mkdir -p $(BUILD)/checks
	for corner in $(CORNERS); do \
	  DEF=$(BUILD)/final.def SPEF=$(BUILD)/final_$$corner.spef CORNER=$$corner $(OPENROAD_SCRIPT) scripts/sync_order.tcl \
	    > $(BUILD)/checks/sync_order_$$corner.txt 2>&1 || status=1; \
	  grep "^sync_order:" $(BUILD)/checks/sync_order_$$corner.txt; \
	  grep -q "^sync_order: every pair in order PASS$$" $(BUILD)/checks/sync_order_$$corner.txt || status=1; \
	done; exit $${status:-0}

# Planted long wires on the placed layout, each of which the order check must fail on
# for the pair that it names. The unplanted layout must pass, or a fault proves nothing.
SYNC_ORDER_FAULTS := $(sort $(wildcard tests/cases/sync_order_faults/*.tcl))
.PHONY: check-sync-order-faults
check-sync-order-faults: $(BUILD)/place.def scripts/sync_order.tcl $(SYNC_ORDER_FAULTS)
	@faults=$(BUILD)/checks/sync_order_faults; rm -rf $$faults; mkdir -p $$faults; \
	  DEF=$(BUILD)/place.def CLOCKS=ideal $(OPENROAD_SCRIPT) scripts/sync_order.tcl > $$faults/unplanted.txt 2>&1; \
	  if ! grep -q "^sync_order: every pair in order PASS$$" $$faults/unplanted.txt; then \
	    echo "sync_order_fault: the unplanted layout does not pass FAIL"; grep "^sync_order:" $$faults/unplanted.txt; status=1; \
	  fi; \
	for fault in $(SYNC_ORDER_FAULTS); do \
	  name=$$(basename $$fault .tcl); \
	  DEF=$(BUILD)/place.def CLOCKS=ideal FAULT=$$fault $(OPENROAD_SCRIPT) scripts/sync_order.tcl > $$faults/$$name.txt 2>&1; result=$$?; \
	  pair=$$(sed -n "s/^sync_order: fault .* planted for \([a-z_]*\)$$/\1/p" $$faults/$$name.txt); \
	  grep "^sync_order: $${pair:-none} .* FAIL$$" $$faults/$$name.txt > $$faults/$$name.reasons; \
	  if [ $$result -ne 0 ] && [ -s $$faults/$$name.reasons ]; then \
	    echo "sync_order_fault: $$name caught by:"; cat $$faults/$$name.reasons; \
	  else \
	    echo "sync_order_fault: $$name missed FAIL"; grep "^sync_order:" $$faults/$$name.txt; status=1; \
	  fi; \
	done; exit $${status:-0}

check-stages: $(BUILD)/final_stage_slack.rpt
	@mkdir -p $(BUILD)/checks
	@cp $< $(BUILD)/checks/stage_balance.txt
	@grep "^stage_balance:" $<
	@grep -q "^stage_balance: spread_slow_ps .* PASS$$" $<

check-fanout: $(BUILD)/final.def
	@mkdir -p $(BUILD)/checks
	DEF=$(BUILD)/final.def $(OPENROAD_SCRIPT) scripts/fanout.tcl > $(BUILD)/checks/fanout.txt 2>&1; \
	  status=$$?; grep "^fanout:" $(BUILD)/checks/fanout.txt; exit $$status

# Read-back of the hand-off constraints, each mode alone
# OpenSTA reads the SDC, which must give no warning, and lists its worst paths. The
# router then times the final database under the flow's constraints as the final stage
# reads them, where those paths must show the same constraint lines and required times,
# and under the hand-off SDC alone, where every endpoint must show the same slack. The
# data paths of the two timers differ, and that gap is printed with its cause:
# $(call sdc_readback,MODE,SDC,FOLDER)
SDC_CHECK_INPUTS := $(BUILD)/final.odb $(BUILD)/final.v $(BUILD)/final_slow.spef $(BUILD)/synth/gmc.sdc \
  scripts/sdc_view.tcl scripts/sdc_timing.tcl scripts/sdc_common.tcl tools/tied_inputs_apart.tcl
sdc_readback = mkdir -p $(3) && rm -f $(3)/paths.txt $(3)/endpoints.txt $(3)/*.log && status=0; \
  BUILD=$(BUILD) NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final_slow.spef SDC=$(2) MODE=$(1) PATHS=$(3)/paths.txt \
    sta -exit -no_splash -threads $(THREADS) scripts/sdc_view.tcl > $(3)/standalone.log 2>&1 || status=1; \
  ( NETLIST=$(BUILD)/final.v SDC=$(BUILD)/synth/gmc.sdc SPEF=$(BUILD)/final_slow.spef MODE=$(1) CONSTRAINTS=flow \
    PATHS=$(3)/paths.txt ENDPOINTS=$(3)/endpoints.txt FLOW_LOG=$(BUILD)/logs/final_slow.log \
    TIED_INPUTS_HOOK=tools/tied_inputs_apart.tcl $(call layout_script,scripts/sdc_timing.tcl,$(3)/flow.log) ) \
    > /dev/null || status=1; \
  ( NETLIST=$(BUILD)/final.v SPEF=$(BUILD)/final_slow.spef MODE=$(1) CONSTRAINTS=handoff HANDOFF_SDC=$(2) \
    ENDPOINTS=$(3)/endpoints.txt $(call layout_script,scripts/sdc_timing.tcl,$(3)/handoff.log) ) \
    > /dev/null || status=1; \
  for session in standalone flow handoff; do \
    grep -h -E "^(sdc_view:|Error)" $(3)/$$session.log 2> /dev/null \
    || { echo "sdc_view: $(1) $$session session gave no result FAIL"; tail -5 $(3)/$$session.log 2> /dev/null; status=1; }; \
  done; exit $$status

check-sdc: $(foreach mode,$(MODES),$(BUILD)/final_$(mode).sdc) $(SDC_CHECK_INPUTS)
	@for mode in $(MODES); do \
	  ( $(call sdc_readback,$$mode,$(BUILD)/final_$$mode.sdc,$(BUILD)/checks/sdc_$$mode) ) || status=1; \
	done; exit $${status:-0}

# Planted faults in the hand-off func SDC, each of which the read-back must fail on
# for a reason that it prints (a line that ends in FAIL), not for want of a result
SDC_FAULTS := $(sort $(wildcard tests/cases/sdc_faults/*.sed))
.PHONY: check-sdc-faults
check-sdc-faults: $(BUILD)/final_func.sdc $(SDC_CHECK_INPUTS) $(SDC_FAULTS)
	@for fault in $(SDC_FAULTS); do \
	  name=$$(basename $$fault .sed); folder=$(BUILD)/checks/sdc_faults/$$name; mkdir -p $$folder; \
	  sed -f $$fault $(BUILD)/final_func.sdc > $$folder/final_func.sdc; \
	  if cmp -s $$folder/final_func.sdc $(BUILD)/final_func.sdc; then \
	    echo "sdc_fault: $$name changes nothing FAIL"; status=1; continue; \
	  fi; \
	  ( $(call sdc_readback,func,$$folder/final_func.sdc,$$folder) ) > $$folder/result.txt 2>&1; result=$$?; \
	  reasons=$$(grep -v "session gave no result" $$folder/result.txt | grep -c " FAIL$$"); \
	  if [ $$result -ne 0 ] && [ $$reasons -gt 0 ]; then \
	    echo "sdc_fault: $$name caught by $$reasons failing lines:"; grep " FAIL$$" $$folder/result.txt; \
	  else \
	    echo "sdc_fault: $$name missed FAIL"; cat $$folder/result.txt; status=1; \
	  fi; \
	done; exit $${status:-0}

# Spare cells of the final layout against the spare rule. The standard cells without
# the spares must stay within 1.3's area.
CELL_AREA_LIMIT_gmc := 7288.8
CELL_AREA_LIMIT_gmc_fast := 7273.7
CELL_AREA_LIMIT_gmc3 := 9276.9
check-spares: $(BUILD)/final.def
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_spares.py $(BUILD) --area-limit $(CELL_AREA_LIMIT_$(GRADE))

# Planted faults in copies of the final DEF and the spare report, each of which the
# spare check must fail on for a reason that it prints. A failing line that the
# unplanted layout also gives is no reason, so a build that already misses a figure
# still tests every fault. The copies of the DEF are deleted once judged.
SPARE_FAULTS = $(shell python3 tests/cases/spare_faults/plant.py --list)
spare_check = python3 scripts/check_spares.py $(BUILD) --area-limit $(CELL_AREA_LIMIT_$(GRADE))
.PHONY: check-spare-faults
check-spare-faults: $(BUILD)/final.def scripts/check_spares.py tests/cases/spare_faults/plant.py
	@faults=$(BUILD)/checks/spare_faults; rm -rf $$faults; mkdir -p $$faults/unplanted; \
	  $(spare_check) --census $$faults/unplanted/census.txt > $$faults/unplanted/result.txt 2>&1; \
	  grep " FAIL$$" $$faults/unplanted/result.txt > $$faults/unplanted/failing.txt; \
	  if [ -s $$faults/unplanted/failing.txt ]; then \
	    echo "spare_fault: the unplanted layout fails on its own:"; cat $$faults/unplanted/failing.txt; \
	  fi; \
	for fault in $(SPARE_FAULTS); do \
	  folder=$$faults/$$fault; mkdir -p $$folder; \
	  python3 tests/cases/spare_faults/plant.py $$fault $(BUILD)/final.def $(BUILD)/reports/spares.txt $$folder \
	    > $$folder/plant.txt 2>&1 || { echo "spare_fault: $$fault not planted FAIL"; cat $$folder/plant.txt; status=1; continue; }; \
	  if cmp -s $$folder/final.def $(BUILD)/final.def && cmp -s $$folder/spares.txt $(BUILD)/reports/spares.txt; then \
	    echo "spare_fault: $$fault changes nothing FAIL"; rm -f $$folder/final.def; status=1; continue; \
	  fi; \
	  $(spare_check) --def $$folder/final.def --report $$folder/spares.txt --census $$folder/census.txt \
	    > $$folder/result.txt 2>&1; result=$$?; \
	  rm -f $$folder/final.def; \
	  grep " FAIL$$" $$folder/result.txt | grep -v -x -F -f $$faults/unplanted/failing.txt \
	    | grep -v -e "^check_spares: missing " -e " figures missed FAIL$$" > $$folder/reasons.txt; \
	  if [ $$result -ne 0 ] && [ -s $$folder/reasons.txt ]; then \
	    echo "spare_fault: $$fault caught by $$(wc -l < $$folder/reasons.txt) failing lines:"; cat $$folder/reasons.txt; \
	  else \
	    echo "spare_fault: $$fault missed FAIL"; cat $$folder/result.txt; status=1; \
	  fi; \
	done; exit $${status:-0}

check-scan: $(BUILD)/final.v
	@mkdir -p $(BUILD)/checks
	OUT=$(abspath $(BUILD)/checks/scan_flush) NETLIST=$(abspath $(BUILD)/final.v) DEFINES="$(DEFINES)" \
	  $(call scan_flush,scripts/scan_flush/run.sh) \
	  > $(BUILD)/checks/scan_flush.txt 2>&1; \
	  status=$$?; tail -12 $(BUILD)/checks/scan_flush.txt; exit $$status

# Every bench run at the grade's pixel clock period (the sign-off runs them at 943 ps)
check-bench-period:
	@mkdir -p $(BUILD)/checks
	OUT=$(abspath $(BUILD)/checks/bench_period) PERIOD_NS=$$(python3 -c 'print($(PIX_CLK_PERIOD) / 1000)') DESIGN=$(DESIGN) \
	  $(call bench_period,scripts/bench_period/run.sh) > $(BUILD)/checks/bench_period.txt 2>&1; \
	  status=$$?; grep "^bench_period:" $(BUILD)/checks/bench_period.txt | tail -1; exit $$status

# The directed runs of the extra bench, which the sign-off's bench check leaves out, at
# the build's lane count and pixel clock period: on the RTL, then on the final netlist
# unless DIRECTED_NETLIST=none (as the planted faults, which change the RTL alone, run it).
DIRECTED_NETLIST ?= $(BUILD)/final.v
.PHONY: check-directed-runs
check-directed-runs:
	@mkdir -p $(BUILD)/checks
	@status=0; period=$$(python3 -c 'print($(PIX_CLK_PERIOD) / 1000)'); \
	  OUT=$(abspath $(BUILD)/checks/directed_runs_rtl) CONFIG=$(CONFIG) PERIOD_NS=$$period \
	  $(call directed_runs,scripts/directed_runs/run.sh) > $(BUILD)/checks/directed_runs_rtl.txt 2>&1 || status=1; \
	  grep "^directed_runs:" $(BUILD)/checks/directed_runs_rtl.txt; \
	  if [ "$(DIRECTED_NETLIST)" != none ]; then \
	    OUT=$(abspath $(BUILD)/checks/directed_runs_netlist) CONFIG=$(CONFIG) PERIOD_NS=$$period \
	    NETLIST=$(abspath $(DIRECTED_NETLIST)) $(call directed_runs,scripts/directed_runs/run.sh) \
	    > $(BUILD)/checks/directed_runs_netlist.txt 2>&1 || status=1; \
	    grep "^directed_runs:" $(BUILD)/checks/directed_runs_netlist.txt; \
	  fi; exit $$status

# Every bench run and directed run of gmc and gmc3 from random start states of the top.
# Not part of CI or make checks, as 16 start states take about 8 minutes.
RANDOM_SEEDS ?= 16
.PHONY: check-random-start
check-random-start:
	@mkdir -p build/random-start
	SEEDS=$(RANDOM_SEEDS) OUT=$(abspath build/random-start) $(call random_start,scripts/random_start/run.sh) \
	  > build/random-start/result.txt 2>&1; status=$$?; grep "runs passed" build/random-start/result.txt; exit $$status

# Four-state reset check on the RTL and on the stitched final netlist
check-xreset: $(BUILD)/final.v
	@mkdir -p $(BUILD)/checks
	status=0; \
	  OUT=$(abspath $(BUILD)/checks/xreset_rtl) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" $(call xreset,scripts/xreset/run.sh) \
	  > $(BUILD)/checks/xreset_rtl.txt 2>&1 || status=1; \
	  cat $(BUILD)/checks/xreset_rtl.txt; \
	  OUT=$(abspath $(BUILD)/checks/xreset_netlist) NETLIST=$(abspath $(BUILD)/final.v) DESIGN=$(DESIGN) DEFINES="$(DEFINES)" \
	  $(call xreset,scripts/xreset/run.sh) > $(BUILD)/checks/xreset_netlist.txt 2>&1 || status=1; \
	  cat $(BUILD)/checks/xreset_netlist.txt; exit $$status

# Sign-off of the final layout, then the project's own measurements

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, which the
# record check of later runs compares with.
SIGNOFF_ARGS ?=
signoff: $(HANDOFF) $(BUILD)/copies.v
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_ARGS)
	$(MAKE) -k checks

# CI of a build: the model, the bench with its mutants and coverage, the directed runs
# on the RTL and the layout part
ci: check-docs check-vt-faults model-test bench ci-directed ci-layout

# Unit spelling in the documents, and the check seen failing on a garbled case
.PHONY: check-docs
check-docs:
	python3 scripts/check_docs.py
	@if python3 scripts/check_docs.py tests/cases/doc_faults/garbled_ghz.rst > /dev/null; then \
	  echo "check_docs: passed the garbled case tests/cases/doc_faults/garbled_ghz.rst"; exit 1; fi

.PHONY: ci-directed
ci-directed:
	$(MAKE) check-directed-runs DIRECTED_NETLIST=none

# The layout part of CI, which .ci/run repeats for the faster grade, with the spare
# check and the order check's planted faults on the placed layout, as CI builds no further
ci-layout: place equivalence early floorplan-check check-spares-placed check-sync-order-faults

.PHONY: check-spares-placed
check-spares-placed: $(BUILD)/place.def
	@mkdir -p $(BUILD)/checks
	python3 scripts/check_spares.py $(BUILD) --area-limit $(CELL_AREA_LIMIT_$(GRADE)) --def $(BUILD)/place.def \
	  --placed-only --census $(BUILD)/checks/spares_placed.txt

# Reference model: the tables and the test cases it makes must equal the committed ones
tables:
	python3 model/gen_tables.py

cases:
	python3 model/make_cases.py --lanes 2 --lanes 3

model-test:
	python3 tests/model/test_model.py

model:
	@mkdir -p build/model-check
	python3 model/gen_tables.py --no-errors --output build/model-check/gmc_tables_pkg.sv
	cmp build/model-check/gmc_tables_pkg.sv rtl/gmc_tables_pkg.sv
	python3 model/make_cases.py --lanes 2 --lanes 3 --output build/model-check/cases
	diff -r -x README.rst -x doc_faults -x eco_patch -x fanout_faults -x scan_reorder_bad -x sdc_faults -x spare_faults -x sync_order_faults -x vt_faults -x xreset_faults \
	  build/model-check/cases tests/cases

clean:
	rm -rf $(BUILD) build/signoff-bench-$(GRADE) build/model-check

FORCE:
