# Corsica-LDPC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/corsica_ldpc.func.sdc
SIGNOFF_CONFIG := signoff/corsica_ldpc.toml

include tools/tools.mk

FLOW := build/flow
PLATFORM := $(FLOW)/platform/asap7_tech_7m.lef
LAYOUT_SCRIPTS := flow/setup.tcl $(FUNC_SDC)
KIT_LEFS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram7_2048x39 fakeregfile_64x64 fakeram_256x128,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef)

# A stage runs again when the content of one of its inputs changes, not its
# date. Each stage keeps the hashes of its inputs in a .inputs file, which is
# rewritten only when they differ, and the stage depends on that file.
define record_inputs
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all ci picture stage-report synth platform floorplan pdn place ci-flow check-floorplan check-floorplan-bad early equivalence clean FORCE

all: place

# Seven-layer stack
platform: $(PLATFORM)
$(FLOW)/platform.inputs: flow/stack_reduction.tcl FORCE
	$(record_inputs)
$(PLATFORM): $(FLOW)/platform.inputs
	tclsh flow/stack_reduction.tcl $(FLOW)/platform

# Synthesis
synth: build/synth/corsica_ldpc.v
build/synth/synth.inputs: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL: design.json lists no files"; exit 1; }
	$(record_inputs)
build/synth/corsica_ldpc.v: build/synth/synth.inputs
	rm -f $@
	$(SYNTH_RUN) build/synth $(FUNC_SDC) $(RTL_FILES) > build/synth/synth.log 2>&1 || { tail -20 build/synth/synth.log; exit 1; }

# Layout stages, each one script and one database
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/floorplan.inputs: flow/floorplan.tcl flow/scan.tcl $(LAYOUT_SCRIPTS) build/synth/corsica_ldpc.v $(PLATFORM) FORCE
	$(record_inputs)
$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/floorplan.tcl > $(FLOW)/2_floorplan.log 2>&1 || { tail -20 $(FLOW)/2_floorplan.log; exit 1; }

pdn: $(FLOW)/3_pdn.odb
$(FLOW)/pdn.inputs: flow/pdn.tcl $(LAYOUT_SCRIPTS) $(FLOW)/2_floorplan.odb FORCE
	$(record_inputs)
$(FLOW)/3_pdn.odb: $(FLOW)/pdn.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/pdn.tcl > $(FLOW)/3_pdn.log 2>&1 || { tail -20 $(FLOW)/3_pdn.log; exit 1; }

place: $(FLOW)/4_place.odb
$(FLOW)/place.inputs: flow/place.tcl flow/scan.tcl $(LAYOUT_SCRIPTS) $(FLOW)/3_pdn.odb FORCE
	$(record_inputs)
$(FLOW)/4_place.odb: $(FLOW)/place.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/place.tcl > $(FLOW)/4_place.log 2>&1 || { tail -20 $(FLOW)/4_place.log; exit 1; }
$(FLOW)/4_place.def $(FLOW)/4_place.v: $(FLOW)/4_place.odb

# Checks on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --tech-lef $(PLATFORM) --setup flow/setup.tcl --lef $(KIT_LEFS)

check-floorplan: $(FLOW)/4_place.def
	$(CHECK_FLOORPLAN) --def $(FLOW)/4_place.def --report $(FLOW)/2_floorplan.rpt

# The check must refuse a floorplan that breaks the plan.
check-floorplan-bad: $(PLATFORM)
	@if $(CHECK_FLOORPLAN) --def tests/cases/floorplan_bad/placed.def --report tests/cases/floorplan_bad/floorplan.rpt; then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	else \
		echo "check-floorplan-bad: the check refused the bad floorplan, as it must"; \
	fi

ci-flow: place check-floorplan check-floorplan-bad

# Small picture of the placed block for the README
picture: $(FLOW)/4_place.def
	DEF_FILE=$(FLOW)/4_place.def PNG_FILE=doc/images/placed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit -no_splash scripts/layout_picture.tcl > $(FLOW)/picture.log 2>&1

# Worst setup slack per stage of the row loop, on the placed block
stage-report: $(FLOW)/4_place.odb
	$(LAYOUT_RUN) scripts/stage_paths.tcl > $(FLOW)/stage_paths.log 2>&1 || { tail -20 $(FLOW)/stage_paths.log; exit 1; }
	python3 scripts/stage_paths.py $(FLOW)/4_place_endpoints.rpt | tee $(FLOW)/stage_paths.rpt

# The test command: model tests, sign-off's function checks, the flow through
# placement with its checks, equivalence and the early sign-off checks
ci:
	bash scripts/ci_steps.sh

early: $(FLOW)/4_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/4_place.def

clean:
	rm -rf build/synth/* build/flow/* build/equivalence
