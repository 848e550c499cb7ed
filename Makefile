# gmc block build

BUILD := build/gmc
.DEFAULT_GOAL := all
LANES ?= 2
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

include tools/flow.mk

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CELL_MODELS := tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

LAYOUT_STAGES := floorplan pdn place
STAGE_SCRIPTS := $(addprefix flow/,$(addsuffix .tcl,$(LAYOUT_STAGES)))
FLOW_COMMON = $(filter-out $(STAGE_SCRIPTS),$(wildcard flow/*.tcl))

.PHONY: all check-tools rtl-lint synth floorplan pdn place equivalence bench early floorplan-check model-test \
        ci signoff model tables cases clean FORCE
.DELETE_ON_ERROR:

all: place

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
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/gmc_func.sdc,LANES=$(LANES))

$(BUILD)/stamps/floorplan.sum: $(BUILD)/synth/gmc.v FORCE
	$(call stamp,$(BUILD)/synth/gmc.v $(BUILD)/synth/gmc.sdc flow/floorplan.tcl $(FLOW_COMMON))

$(BUILD)/stamps/pdn.sum: $(BUILD)/floorplan.odb FORCE
	$(call stamp,$(BUILD)/floorplan.odb flow/pdn.tcl $(FLOW_COMMON))

$(BUILD)/stamps/place.sum: $(BUILD)/pdn.odb FORCE
	$(call stamp,$(BUILD)/pdn.odb flow/place.tcl $(FLOW_COMMON))

# RTL checks at every lane count
rtl-lint:
	@for lanes in 1 2 3; do \
	  echo "lint LANES=$$lanes"; \
	  verilator --lint-only -Wno-fatal -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL \
	    --top-module gmc -GLANES=$$lanes $(RTL_FILES) $(CELL_MODELS) || exit 1; \
	  yosys -q -p "read_slang --top gmc -G LANES=$$lanes $(RTL_FILES) $(CELL_MODELS)" || exit 1; \
	  $(call lint_rtl,$(RTL_FILES),$$lanes,$(CELL_MODELS)) || exit 1; \
	done

# Synthesis
synth: $(BUILD)/synth/gmc.v

$(BUILD)/synth/gmc.v: $(BUILD)/stamps/synth.sum
	$(call synthesize,$(BUILD)/synth,constraints/gmc_func.sdc,$(LANES),$(RTL_FILES))
	@grep -h "FLOW-040" $(BUILD)/synth/synth.log

$(BUILD)/synth/gmc.sdc: $(BUILD)/synth/gmc.v

# Layout through global placement
floorplan: $(BUILD)/floorplan.odb
pdn: $(BUILD)/pdn.odb
place: $(BUILD)/place.odb

$(BUILD)/%.odb: $(BUILD)/stamps/%.sum
	@mkdir -p $(BUILD)/logs
	$(call layout,flow/$*.tcl,$(BUILD)/logs/$*.log)

$(BUILD)/%.def: $(BUILD)/%.odb ;

# Equivalence of the placed netlist with the RTL
equivalence: $(BUILD)/place.odb
	$(call layout_netlist,$(BUILD)/place.odb,$(BUILD)/place.v)
	$(call equivalence,$(BUILD)/place.v,$(BUILD)/equivalence,$(LANES),$(RTL_FILES))

# Sign-off
bench:
	signoff run signoff/gmc.toml --only lock,design,bench,mutants,coverage --out build/signoff-bench -j $(THREADS)

early: $(BUILD)/place.def
	signoff run signoff/gmc.toml --early $(BUILD)/place.def

floorplan-check: $(BUILD)/place.odb
	@script=$$(ls scripts/check_floorplan.* 2> /dev/null | head -1); \
	case "$$script" in \
	  *.py) python3 $$script $(BUILD) ;; \
	  *.tcl) $(call layout_script,$$script,$(BUILD)/logs/check_floorplan.log) ;; \
	  *) echo "no floorplan check script in scripts/"; exit 1 ;; \
	esac

signoff: place
	signoff run signoff/gmc.toml

ci: model-test bench place equivalence early floorplan-check

# Reference model: the tables and the test cases it makes must equal the committed ones
tables:
	python3 model/gen_tables.py

cases:
	python3 model/make_cases.py --lanes $(LANES)

model-test:
	python3 tests/model/test_model.py

model:
	@mkdir -p build/model-check
	python3 model/gen_tables.py --no-errors --output build/model-check/gmc_tables_pkg.sv
	cmp build/model-check/gmc_tables_pkg.sv rtl/gmc_tables_pkg.sv
	python3 model/make_cases.py --lanes $(LANES) --output build/model-check/cases
	diff -r -x README.rst build/model-check/cases tests/cases

clean:
	rm -rf $(BUILD) build/signoff-bench build/model-check

FORCE:
