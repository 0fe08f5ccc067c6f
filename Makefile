# Corsica-LDPC build

SHELL := /bin/bash
.DEFAULT_GOAL := all
export FLOW_HOME ?= /opt/orfs/flow

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FUNC_SDC := constraints/corsica_ldpc.func.sdc
SHIFT_SDC := constraints/corsica_ldpc.shift.sdc

# Speed grade: GRADE=850mhz (the default) or GRADE=1ghz. A grade sets the
# functional core_clk period that the constraints read, its build folder and
# its sign-off level; every script is shared. GRADE=compact is the compact
# derivative of release 1.3 (corsica_ldpc_compact): 850 MHz, the patched RTL
# with the run-to-limit mode, and its own floorplan and pin map.
GRADE ?= 850mhz
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pins.tcl
FLOORPLAN_OUTLINE := released
FLOORPLAN_BAD := tests/cases/floorplan_bad
FLOORPLAN_FAULTS :=
ifeq ($(GRADE),850mhz)
CORE_PERIOD_PS := 1176
BUILD := build
LEVEL := corsica_ldpc
else ifeq ($(GRADE),1ghz)
CORE_PERIOD_PS := 1000
BUILD := build/1ghz
LEVEL := corsica_ldpc_1ghz
else ifeq ($(GRADE),compact)
CORE_PERIOD_PS := 1176
BUILD := build/compact
LEVEL := corsica_ldpc_compact
FLOORPLAN_SCRIPTS := flow/floorplan_compact.tcl flow/pins_compact.tcl
FLOORPLAN_OUTLINE := compact
FLOORPLAN_BAD := tests/cases/floorplan_compact_bad
FLOORPLAN_FAULTS := "die area" "has no rows" "channel density" "no M7 supply pair" "released order" "beside a macro"
ECO_DESIGN := designs/corsica_ldpc_compact.json
else
$(error GRADE must be 850mhz, 1ghz or compact, not $(GRADE))
endif
export CORE_PERIOD_PS
export BUILD_DIR := $(BUILD)
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
FLOW := $(BUILD)/flow

include eco/eco.mk
# The RTL that the grade synthesizes and simulates: rtl/ as released, or for
# the compact derivative the patched copy that eco/eco.mk makes (DR-62)
ifeq ($(GRADE),compact)
DESIGN_RTL = $(ECO_RTL)
else
DESIGN_RTL = $(RTL_FILES)
endif
include tools/tools.mk
include tools/sim.mk

PLATFORM := $(FLOW)/platform/asap7_tech_7m.lef
LAYOUT_SCRIPTS := flow/setup.tcl $(FUNC_SDC) $(SHIFT_SDC)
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

.PHONY: all ci views base-views idle-power idle-power-bad checks signoff picture stage-report synth platform floorplan pdn place ci-flow check-floorplan check-floorplan-bad early equivalence clean FORCE

all: place

# Seven-layer stack
platform: $(PLATFORM)
$(FLOW)/platform.inputs: flow/stack_reduction.tcl FORCE
	$(record_inputs)
$(PLATFORM): $(FLOW)/platform.inputs
	tclsh flow/stack_reduction.tcl $(FLOW)/platform

# Synthesis
synth: $(BUILD)/synth/corsica_ldpc.v
$(BUILD)/synth/synth.inputs: tools/synth.tcl $(FUNC_SDC) $(DESIGN_RTL) FORCE
	@test -n "$(DESIGN_RTL)" || { echo "no RTL: the design description lists no files"; exit 1; }
	$(record_inputs)
$(BUILD)/synth/corsica_ldpc.v: $(BUILD)/synth/synth.inputs
	rm -f $@
	$(SYNTH_RUN) $(BUILD)/synth $(FUNC_SDC) $(DESIGN_RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

# Layout stages, each one script and one database
floorplan: $(FLOW)/2_floorplan.odb
$(FLOW)/floorplan.inputs: $(FLOORPLAN_SCRIPTS) flow/scan.tcl $(LAYOUT_SCRIPTS) $(BUILD)/synth/corsica_ldpc.v $(PLATFORM) FORCE
	$(record_inputs)
$(FLOW)/2_floorplan.odb: $(FLOW)/floorplan.inputs
	rm -f $@
	$(LAYOUT_RUN) $(firstword $(FLOORPLAN_SCRIPTS)) > $(FLOW)/2_floorplan.log 2>&1 || { tail -20 $(FLOW)/2_floorplan.log; exit 1; }
$(FLOW)/2_floorplan.rpt: $(FLOW)/2_floorplan.odb

pdn: $(FLOW)/3_pdn.odb
$(FLOW)/pdn.inputs: flow/pdn.tcl $(LAYOUT_SCRIPTS) $(FLOW)/2_floorplan.odb $(FLOW)/2_floorplan.rpt FORCE
	$(record_inputs)
$(FLOW)/3_pdn.odb: $(FLOW)/pdn.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/pdn.tcl > $(FLOW)/3_pdn.log 2>&1 || { tail -20 $(FLOW)/3_pdn.log; exit 1; }

place: $(FLOW)/4_place.odb
$(FLOW)/place.inputs: flow/place.tcl flow/scan.tcl flow/spares.tcl scripts/spare_sites.py $(LAYOUT_SCRIPTS) $(FLOW)/3_pdn.odb FORCE
	$(record_inputs)
$(FLOW)/4_place.odb: $(FLOW)/place.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/place.tcl > $(FLOW)/4_place.log 2>&1 || { tail -20 $(FLOW)/4_place.log; exit 1; }
$(FLOW)/4_place.def $(FLOW)/4_place.v: $(FLOW)/4_place.odb

.PHONY: cts route eco final signoff checks check-layout check-layout-bad check-clocks check-clocks-bad \
	check-spares check-spares-final check-spares-bad

cts: $(FLOW)/5_clock.odb
$(FLOW)/clock.inputs: flow/clock.tcl tools/estimate_from_extraction.tcl $(LAYOUT_SCRIPTS) $(FLOW)/4_place.odb FORCE
	$(record_inputs)
$(FLOW)/5_clock.odb: $(FLOW)/clock.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/clock.tcl > $(FLOW)/5_clock.log 2>&1 || { tail -20 $(FLOW)/5_clock.log; exit 1; }

route: $(FLOW)/6_route.odb
$(FLOW)/route.inputs: flow/route.tcl $(LAYOUT_SCRIPTS) $(FLOW)/5_clock.odb FORCE
	$(record_inputs)
$(FLOW)/6_route.odb: $(FLOW)/route.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/route.tcl > $(FLOW)/6_route.log 2>&1 || { tail -20 $(FLOW)/6_route.log; exit 1; }

# ECO on the routed database: what is left of setup, hold, slew and load on
# extracted wires, repaired and routed again
eco: $(FLOW)/7_eco.odb
$(FLOW)/eco.inputs: flow/eco.tcl $(LAYOUT_SCRIPTS) $(FLOW)/6_route.odb FORCE
	$(record_inputs)
$(FLOW)/7_eco.odb: $(FLOW)/eco.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/eco.tcl > $(FLOW)/7_eco.log 2>&1 || { tail -20 $(FLOW)/7_eco.log; exit 1; }

# Final DEF, netlist and the merged GDS
final: $(FLOW)/6_final.gds
$(FLOW)/finish.inputs: flow/finish.tcl $(LAYOUT_SCRIPTS) $(FLOW)/7_eco.odb FORCE
	$(record_inputs)
$(FLOW)/6_final.def: $(FLOW)/finish.inputs
	rm -f $@
	$(LAYOUT_RUN) flow/finish.tcl > $(FLOW)/6_final.log 2>&1 || { tail -20 $(FLOW)/6_final.log; exit 1; }
$(FLOW)/6_final.v: $(FLOW)/6_final.def

# The macros have no GDS of their own and stay empty abstracts.
KIT_GDS := $(foreach flavour,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
$(FLOW)/gds.inputs: scripts/merge_gds.py $(FLOW)/6_final.def $(PLATFORM) FORCE
	$(record_inputs)
$(FLOW)/6_final.gds: $(FLOW)/gds.inputs
	rm -f $@
	klayout -zz -r scripts/merge_gds.py -rd tech_file=$(FLOW)/platform/asap7_7m.lyt \
		-rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd def_file=$(FLOW)/6_final.def \
		-rd top=corsica_ldpc -rd out=$@ -rd allow_empty='fake.*' > $(FLOW)/6_final_gds.log 2>&1 \
		|| { tail -20 $(FLOW)/6_final_gds.log; exit 1; }

# Release 1.2.1, the metal-only ECO of each grade: a fresh synthesis of the
# patched RTL, then eco/run_to_limit.tcl on the grade's rebuilt final
# database, and the GDS of the result. eco/eco.mk makes the patched copy.
ECO_BUILD := $(BUILD)/eco
ECO_FLOW := $(ECO_BUILD)/flow
ECO_SIGNOFF_CONFIG := signoff/$(LEVEL)_eco1.toml
ECO_SYNTH_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-synth eco-layout eco-final eco-early eco-views signoff-eco hooks hooks-bad

eco-synth: $(ECO_BUILD)/synth/corsica_ldpc.v
$(ECO_BUILD)/synth/synth.inputs: tools/synth.tcl $(FUNC_SDC) $(ECO)/source.sha256 FORCE
	$(record_inputs)
$(ECO_BUILD)/synth/corsica_ldpc.v: $(ECO_BUILD)/synth/synth.inputs
	rm -f $@
	$(SYNTH_RUN) $(ECO_BUILD)/synth $(FUNC_SDC) $(ECO_SYNTH_RTL) > $(ECO_BUILD)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }

# From release 1.2.2 the changed nets are routed on M4 and below in a scratch
# design of their own and written back (eco/stage.sh), so that V4 to M7 stay
# as the base drew them.
ECO_STAGE := eco/stage.sh eco/run_to_limit.tcl eco/route_lower.tcl eco/write_back.tcl scripts/eco_scratch.py \
	tools/wiring_check.tcl
eco-layout: $(ECO_FLOW)/eco.def
$(ECO_FLOW)/eco.inputs: $(ECO_STAGE) $(LAYOUT_SCRIPTS) $(FLOW)/6_final.odb FORCE
	$(record_inputs)
$(ECO_FLOW)/eco.def: $(ECO_FLOW)/eco.inputs
	rm -f $@
	LAYOUT_RUN="$(LAYOUT_RUN)" bash eco/stage.sh
$(ECO_FLOW)/eco.v $(ECO_FLOW)/eco.odb: $(ECO_FLOW)/eco.def

eco-final: $(ECO_FLOW)/eco.gds $(ECO_BUILD)/synth/corsica_ldpc.v
$(ECO_FLOW)/gds.inputs: scripts/merge_gds.py $(ECO_FLOW)/eco.def $(PLATFORM) FORCE
	$(record_inputs)
$(ECO_FLOW)/eco.gds: $(ECO_FLOW)/gds.inputs
	rm -f $@
	klayout -zz -r scripts/merge_gds.py -rd tech_file=$(FLOW)/platform/asap7_7m.lyt \
		-rd lefs="$(KIT_LEFS)" -rd gds_files="$(KIT_GDS)" -rd def_file=$(ECO_FLOW)/eco.def \
		-rd top=corsica_ldpc -rd out=$@ -rd allow_empty='fake.*' > $(ECO_FLOW)/eco_gds.log 2>&1 \
		|| { tail -20 $(ECO_FLOW)/eco_gds.log; exit 1; }

# Early checks of an ECO level. A metal-only change keeps every cell where
# the base put it, so the level's placed design is the grade's. On the
# synthesized netlist, whose chains are not stitched, the scan ports'
# exceptions match no path.
eco-early: $(FLOW)/4_place.def
	signoff run $(ECO_SIGNOFF_CONFIG) --early $(FLOW)/4_place.def

# The hook nets that the ECO cuts, in the grade's final netlist
HOOK_NETS := u_loader.header_go u_loader.header_applies u_core.u_row_seq.decode_stop u_core.u_row_seq.last_iteration
HOOK_NETLIST ?= $(FLOW)/6_final.v
hooks: $(HOOK_NETLIST)
	@status=0; for net in $(HOOK_NETS); do \
		count=$$(grep -cF "\\$$net " $(HOOK_NETLIST)); \
		echo "hooks: $$net $$count lines in $(HOOK_NETLIST)"; \
		[ $$count -gt 1 ] || status=1; \
	done; exit $$status

# The check must refuse a netlist that lacks a hook.
hooks-bad:
	@if $(MAKE) --no-print-directory hooks HOOK_NETLIST=tests/cases/hooks_bad/final.v; then \
		echo "hooks-bad: the check passed a netlist without its hooks"; exit 1; \
	else \
		echo "hooks-bad: the check refused the netlist without its hooks, as it must"; \
	fi

# Checks on the placed design
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --outline $(FLOORPLAN_OUTLINE) --tech-lef $(PLATFORM) \
	--setup flow/setup.tcl --lef $(KIT_LEFS)

check-floorplan: $(FLOW)/4_place.def
	$(CHECK_FLOORPLAN) --def $(FLOW)/4_place.def --report $(FLOW)/2_floorplan.rpt

# The check must refuse a floorplan that breaks the plan, and for the compact
# derivative name each of the bad case's six faults.
check-floorplan-bad: $(PLATFORM)
	@mkdir -p $(BUILD)/checks
	@if $(CHECK_FLOORPLAN) --def $(FLOORPLAN_BAD)/placed.def --report $(FLOORPLAN_BAD)/floorplan.rpt \
		> $(BUILD)/checks/floorplan_bad.log; then \
		cat $(BUILD)/checks/floorplan_bad.log; echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; \
	fi; \
	grep FAIL $(BUILD)/checks/floorplan_bad.log; \
	for fault in $(FLOORPLAN_FAULTS); do \
		grep -q "FAIL.*$$fault" $(BUILD)/checks/floorplan_bad.log \
			|| { echo "check-floorplan-bad: '$$fault' not found"; exit 1; }; \
	done; \
	echo "check-floorplan-bad: the check refused the bad floorplan, as it must"

# Spare cells: their groups, ties and gates, and the reach of every cell to a
# spare flop. The same check runs on the routed design.
CHECK_SPARES = python3 scripts/check_spares.py --tech-lef $(PLATFORM) --lef $(KIT_LEFS)

check-spares: $(FLOW)/4_place.def
	@mkdir -p $(BUILD)/checks
	$(CHECK_SPARES) --def $(FLOW)/4_place.def --report $(BUILD)/checks/spares_place.rpt

check-spares-final: $(FLOW)/6_final.def
	@mkdir -p $(BUILD)/checks
	$(CHECK_SPARES) --def $(FLOW)/6_final.def --report $(BUILD)/checks/spares_final.rpt

# The check must refuse a group without one of its cells, an open spare input
# and a cell out of reach of every spare flop.
check-spares-bad: $(PLATFORM)
	@if $(CHECK_SPARES) --def tests/cases/spares_bad/placed.def; then \
		echo "check-spares-bad: the check passed bad spare cells"; exit 1; \
	else \
		echo "check-spares-bad: the check refused the bad spare cells, as it must"; \
	fi

# Checks on the routed design
CHECK_LAYOUT = python3 scripts/check_layout.py --outline $(FLOORPLAN_OUTLINE) --tech-lef $(PLATFORM) --lyt $(FLOW)/platform/asap7_7m.lyt --lef $(KIT_LEFS)
CLOCK_CORNERS := SS TT FF

check-layout: $(FLOW)/6_final.gds
	$(CHECK_LAYOUT) --def $(FLOW)/6_final.def --gds $(FLOW)/6_final.gds --floorplan-report $(FLOW)/2_floorplan.rpt

# The check must refuse a layout with shapes above M7, too much SLVT and an overfull core.
check-layout-bad: $(PLATFORM)
	@mkdir -p $(BUILD)/checks
	python3 tests/cases/layout_bad/write_gds.py $(BUILD)/checks/layout_bad.gds
	@if $(CHECK_LAYOUT) --def tests/cases/layout_bad/routed.def --gds $(BUILD)/checks/layout_bad.gds --top layout_bad \
		--floorplan-report tests/cases/layout_bad/floorplan.rpt; then \
		echo "check-layout-bad: the check passed a bad layout"; exit 1; \
	else \
		echo "check-layout-bad: the check refused the bad layout, as it must"; \
	fi

check-clocks: $(FLOW)/6_final.def
	@mkdir -p $(BUILD)/checks
	@for corner in $(CLOCK_CORNERS); do \
		DEF_FILE=$(FLOW)/6_final.def CORNER=$$corner REPORT=$(BUILD)/checks/clocks_$$corner.rpt \
			$(LAYOUT_RUN) scripts/check_clocks.tcl > $(BUILD)/checks/clocks_$$corner.log 2>&1 \
			|| { grep -h "check_clocks" $(BUILD)/checks/clocks_$$corner.log; tail -3 $(BUILD)/checks/clocks_$$corner.log; exit 1; }; \
		grep -h "check_clocks" $(BUILD)/checks/clocks_$$corner.log; \
	done

# The check must refuse a tree whose skew is far over its budget.
check-clocks-bad: $(PLATFORM)
	@mkdir -p $(BUILD)/checks
	@if DEF_FILE=tests/cases/clock_bad/placed.def SDC_FILE=tests/cases/clock_bad/clocks.sdc CORNER=SS \
		REPORT=$(BUILD)/checks/clock_bad.rpt $(LAYOUT_RUN) scripts/check_clocks.tcl > $(BUILD)/checks/clock_bad.log 2>&1; then \
		echo "check-clocks-bad: the check passed a bad tree"; exit 1; \
	else \
		grep -h "check_clocks" $(BUILD)/checks/clock_bad.log; \
		echo "check-clocks-bad: the check refused the bad tree, as it must"; \
	fi

# Hand-off views from the final routed database. The merged GDS is copied and
# held to the seven-layer stack by the layout check. Each corner then runs in a
# session of its own for its SPEF and timing model, and the SS session also
# writes the abstract, both netlists, the SDC of each mode and the manifest.
VIEWS := $(BUILD)/views
# The compact derivative's manifest names its level, since its views keep the
# block's name, corsica_ldpc, with another outline and strap map.
VIEW_LEVEL := $(if $(filter compact,$(GRADE)),VIEW_LEVEL=$(LEVEL))
VIEW_CORNERS := SS TT FF
$(FLOW)/6_final.odb: $(FLOW)/6_final.def

# make views builds the views of both levels of the grade: the base and, from
# release 1.2.1 on, its ECO
views: $(VIEWS)/MANIFEST.txt eco-views
base-views: $(VIEWS)/MANIFEST.txt
$(VIEWS)/views.inputs: flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(FLOW)/6_final.odb $(FLOW)/6_final.def \
		$(FLOW)/6_final.gds scripts/check_layout.py $(PLATFORM) FORCE
	$(record_inputs)
$(VIEWS)/MANIFEST.txt: $(VIEWS)/views.inputs
	rm -f $@ $(VIEWS)/*.lib $(VIEWS)/*.spef $(VIEWS)/*.sdc $(VIEWS)/*.lef $(VIEWS)/*.v $(VIEWS)/*.gds
	cp $(FLOW)/6_final.gds $(VIEWS)/corsica_ldpc.gds
	$(CHECK_LAYOUT) --stack-only --def $(FLOW)/6_final.def --gds $(VIEWS)/corsica_ldpc.gds \
		--floorplan-report $(FLOW)/2_floorplan.rpt > $(VIEWS)/layout_check.txt \
		|| { cat $(VIEWS)/layout_check.txt; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(VIEW_LEVEL) $(LAYOUT_RUN) flow/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(VIEWS)/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	printf '\nLayout check of corsica_ldpc.gds (scripts/check_layout.py):\n' >> $@
	cat $(VIEWS)/layout_check.txt >> $@
	ls -l $(VIEWS)

# Views of an ECO level, from the ECO stage's database
ECO_VIEWS := $(ECO_BUILD)/views
eco-views: $(ECO_VIEWS)/MANIFEST.txt
$(ECO_VIEWS)/views.inputs: flow/views.tcl $(FUNC_SDC) $(SHIFT_SDC) $(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco.def \
		$(ECO_FLOW)/eco.gds scripts/check_layout.py $(PLATFORM) FORCE
	$(record_inputs)
$(ECO_VIEWS)/MANIFEST.txt: $(ECO_VIEWS)/views.inputs
	rm -f $@ $(ECO_VIEWS)/*.lib $(ECO_VIEWS)/*.spef $(ECO_VIEWS)/*.sdc $(ECO_VIEWS)/*.lef $(ECO_VIEWS)/*.v $(ECO_VIEWS)/*.gds
	cp $(ECO_FLOW)/eco.gds $(ECO_VIEWS)/corsica_ldpc.gds
	$(CHECK_LAYOUT) --stack-only --def $(ECO_FLOW)/eco.def --gds $(ECO_VIEWS)/corsica_ldpc.gds \
		--floorplan-report $(FLOW)/2_floorplan.rpt > $(ECO_VIEWS)/layout_check.txt \
		|| { cat $(ECO_VIEWS)/layout_check.txt; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DATABASE=$(ECO_FLOW)/eco.odb VIEW_DIR=$(ECO_VIEWS) \
			$(LAYOUT_RUN) flow/views.tcl > $(ECO_VIEWS)/views_$$corner.log 2>&1 \
			|| { tail -20 $(ECO_VIEWS)/views_$$corner.log; rm -f $@; exit 1; }; \
	done
	printf '\nLayout check of corsica_ldpc.gds (scripts/check_layout.py):\n' >> $@
	cat $(ECO_VIEWS)/layout_check.txt >> $@
	ls -l $(ECO_VIEWS)

# The ECO level's own figures: spares in use and the reach of the free ones,
# the mask layers that the ECO changes against the rebuilt base, clock skew
# and idle power, each with a bad case
.PHONY: eco-spares eco-spares-bad eco-layers eco-layers-bad eco-clocks eco-idle-power
eco-spares: $(ECO_FLOW)/eco.def
	@mkdir -p $(ECO_BUILD)/checks
	$(CHECK_SPARES) --eco --def $(ECO_FLOW)/eco.def --report $(ECO_BUILD)/checks/spares_eco.rpt

# The base has no spare in use, so it is no ECO'd design.
eco-spares-bad: $(FLOW)/6_final.def
	@if $(CHECK_SPARES) --eco --def $(FLOW)/6_final.def; then \
		echo "eco-spares-bad: the check passed a design without a spare in use"; exit 1; \
	else \
		echo "eco-spares-bad: the check refused the design without a spare in use, as it must"; \
	fi

# The stepping changes the lower seven masks alone (release 1.2.2): the check
# fails when V4 or a layer above it changes.
ECO_LAYERS := M1,V1,M2,V2,M3,V3,M4
eco-layers: $(ECO_FLOW)/eco.def $(FLOW)/6_final.def
	@mkdir -p $(ECO_BUILD)/checks
	python3 scripts/eco_layers.py $(FLOW)/6_final.def $(ECO_FLOW)/eco.def --expect $(ECO_LAYERS) \
		--lengths --report $(ECO_BUILD)/checks/eco_layers.rpt

# The comparison must refuse two equal DEFs, and an ECO that changes a layer
# outside those allowed.
eco-layers-bad: $(ECO_FLOW)/eco.def $(FLOW)/6_final.def
	@if python3 scripts/eco_layers.py $(FLOW)/6_final.def $(FLOW)/6_final.def > /dev/null; then \
		echo "eco-layers-bad: the comparison passed two equal DEFs"; exit 1; \
	elif python3 scripts/eco_layers.py $(FLOW)/6_final.def $(ECO_FLOW)/eco.def --expect M1,V1,M2 > /dev/null; then \
		echo "eco-layers-bad: the comparison passed layers above M2"; exit 1; \
	else \
		echo "eco-layers-bad: the comparison refused equal DEFs and layers outside M1, V1 and M2, as it must"; \
	fi

# The stage's own checks must refuse a changed net drawn above M4 when its
# routes are written back, and an open in the result.
ECO_BAD := $(ECO_BUILD)/stage_bad
.PHONY: eco-stage-bad eco-boxed-spares
eco-stage-bad: $(ECO_FLOW)/eco.def
	rm -rf $(ECO_BAD)
	mkdir -p $(ECO_BAD)/flow $(ECO_BAD)/eco/flow
	ln -s $(abspath $(FLOW))/platform $(ECO_BAD)/flow/platform
	python3 scripts/eco_scratch.py bad m5 $(ECO_FLOW)/eco_scratch_routed.def eco_is_mode --out $(ECO_BAD)/routed_m5.def
	@if python3 scripts/eco_scratch.py splice $(ECO_FLOW)/eco_edit.def $(ECO_FLOW)/eco_scratch.def $(ECO_BAD)/routed_m5.def \
		$(ECO_FLOW)/eco_nets.txt $$(cat $(ECO_FLOW)/lef_files.txt) --out $(ECO_BAD)/spliced_m5.def > $(ECO_BAD)/splice.log 2>&1; then \
		echo "eco-stage-bad: the splice took a wire on M5"; exit 1; \
	fi; grep -q "drew above M4" $(ECO_BAD)/splice.log || { cat $(ECO_BAD)/splice.log; exit 1; }; \
	echo "eco-stage-bad: the splice refused a changed net with a wire on M5, as it must"
	python3 scripts/eco_scratch.py bad open $(ECO_FLOW)/eco_spliced.def eco_is_mode --out $(ECO_BAD)/eco/flow/eco_spliced.def
	touch $(ECO_BAD)/eco/flow/eco.rpt
	@if BUILD_DIR=$(ECO_BAD) $(LAYOUT_RUN) eco/write_back.tcl > $(ECO_BAD)/write_back.log 2>&1; then \
		echo "eco-stage-bad: the write-back took a design with an open"; exit 1; \
	fi; grep "^eco:" $(ECO_BAD)/write_back.log; grep -q "wiring faults" $(ECO_BAD)/write_back.log || exit 1; \
	echo "eco-stage-bad: the write-back refused the design with an open, as it must"

# Where M2 to M4 are full over a group of spares, the stage must take spares
# of other groups, not a higher layer: the test bars M2 to M4 over the cells of
# the group whose spare the grade's ECO took first.
ECO_BOXED := $(ECO_BUILD)/boxed
eco-boxed-spares: $(FLOW)/6_final.odb $(ECO_FLOW)/eco.def
	rm -rf $(ECO_BOXED)
	mkdir -p $(ECO_BOXED)/flow
	ln -s $(abspath $(FLOW))/platform $(ECO_BOXED)/flow/platform
	ln -s $(abspath $(FLOW))/6_final.odb $(ECO_BOXED)/flow/6_final.odb
	@group=$$(sed -n 's/^spare \(spare_g[0-9]*_\).*/\1/p' $(ECO_FLOW)/eco.rpt | head -1); \
	test -n "$$group" || { echo "eco-boxed-spares: the ECO took no spare group"; exit 1; }; \
	echo "eco-boxed-spares: barring M2 to M4 over $$group*, the ECO's first group"; \
	BUILD_DIR=$(ECO_BOXED) ECO_TEST_OBSTRUCTION="$$group*" LAYOUT_RUN="$(LAYOUT_RUN)" bash eco/stage.sh | tee $(ECO_BOXED)/stage.log; \
	grep -q "^eco: tries [2-5]," $(ECO_BOXED)/stage.log || { echo "eco-boxed-spares: the stage did not take other spares"; exit 1; }; \
	if grep -q "^spare $$group" $(ECO_BOXED)/eco/flow/eco.rpt; then echo "eco-boxed-spares: a spare of $$group* was taken"; exit 1; fi
	python3 scripts/eco_layers.py $(FLOW)/6_final.def $(ECO_BOXED)/eco/flow/eco.def --expect $(ECO_LAYERS) | tail -1
	@echo "eco-boxed-spares: the stage took spares of other groups and kept to M4, as it must"

# Setup and hold through every changed net at SS, TT and FF in both modes,
# each corner in a session of its own; with ECO_REFERENCE (another ECO'd
# database of the grade, such as release 1.2.1's), beside its figures.
ECO_REFERENCE ?=
.PHONY: eco-net-timing
eco_net_timing = for corner in SS TT FF; do \
		CORNER=$$corner DATABASE=$(1) NETS_FILE=$(ECO_FLOW)/eco_nets.txt REPORT=$(2)/net_timing_$$corner.txt \
			$(LAYOUT_RUN) scripts/eco_net_timing.tcl > $(2)/net_timing_$$corner.log 2>&1 \
			|| { tail -5 $(2)/net_timing_$$corner.log; exit 1; }; \
	done
eco-net-timing: $(ECO_FLOW)/eco.odb
	@mkdir -p $(ECO_BUILD)/checks/net_timing $(ECO_BUILD)/checks/net_timing_reference
	@$(call eco_net_timing,$(ECO_FLOW)/eco.odb,$(ECO_BUILD)/checks/net_timing)
	@if [ -n "$(ECO_REFERENCE)" ]; then \
		$(call eco_net_timing,$(ECO_REFERENCE),$(ECO_BUILD)/checks/net_timing_reference); \
		python3 scripts/eco_net_timing.py $(ECO_BUILD)/checks/net_timing --reference $(ECO_BUILD)/checks/net_timing_reference \
			--report $(ECO_BUILD)/checks/net_timing.rpt; \
	else \
		python3 scripts/eco_net_timing.py $(ECO_BUILD)/checks/net_timing --report $(ECO_BUILD)/checks/net_timing.rpt; \
	fi

eco-clocks: $(ECO_FLOW)/eco.def
	@mkdir -p $(ECO_BUILD)/checks
	@for corner in $(CLOCK_CORNERS); do \
		DEF_FILE=$(ECO_FLOW)/eco.def CORNER=$$corner REPORT=$(ECO_BUILD)/checks/clocks_$$corner.rpt \
			$(LAYOUT_RUN) scripts/check_clocks.tcl > $(ECO_BUILD)/checks/clocks_$$corner.log 2>&1 \
			|| { grep -h "check_clocks" $(ECO_BUILD)/checks/clocks_$$corner.log; tail -3 $(ECO_BUILD)/checks/clocks_$$corner.log; exit 1; }; \
		grep -h "check_clocks" $(ECO_BUILD)/checks/clocks_$$corner.log; \
	done

eco-idle-power: $(ECO_BUILD)/signoff/full/report.json
	@mkdir -p $(ECO_BUILD)/checks
	signoff run $(ECO_SIGNOFF_CONFIG) --only power -j 4 -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(ECO_BUILD)/signoff/power-idle > $(ECO_BUILD)/checks/power_idle.log 2>&1 || { tail -20 $(ECO_BUILD)/checks/power_idle.log; exit 1; }
	python3 scripts/idle_power.py --idle $(ECO_BUILD)/signoff/power-idle/report.json --load $(ECO_BUILD)/signoff/full/report.json

# Scan shift through every chain of the ECO'd netlist, whose mode flop is a
# spare flop in chain order, and the four-state reset simulation of the
# patched RTL. That simulation runs no codeword, so it cannot see the mode
# register, whose reset make eco-mode-reset-bad shows the bench to see.
.PHONY: eco-scan-shift eco-reset-x
eco-scan-shift: $(ECO_FLOW)/eco.v
	python3 scripts/scan_chains.py --netlist $(ECO_FLOW)/eco.v --stitch-report $(FLOW)/4_place.log --out $(ECO_BUILD)/dft/scan
	@$(call scan_shift,$(ECO_BUILD)/dft/scan); status=$$?; \
	grep -E '^chain |SCAN SHIFT' $(ECO_BUILD)/dft/scan/shift.log || tail -20 $(ECO_BUILD)/dft/scan/shift.log; \
	[ $$status -eq 0 ] && grep -q 'SCAN SHIFT PASS' $(ECO_BUILD)/dft/scan/shift.log

eco-reset-x: $(ECO)/source.sha256
	@mkdir -p $(ECO_BUILD)/dft
	@$(call reset_x,$(ECO_SYNTH_RTL),$(ECO_BUILD)/dft/reset_x.log); status=$$?; \
	grep -E '^unknown|RESET X' $(ECO_BUILD)/dft/reset_x.log || tail -20 $(ECO_BUILD)/dft/reset_x.log; \
	[ $$status -eq 0 ] && grep -q 'RESET X PASS' $(ECO_BUILD)/dft/reset_x.log

# What the ECO changes in the hand-off views: the abstract must equal the
# base's, and the timing models are compared arc by arc, corner by corner.
# The comparison of models must refuse a model with a pin renamed.
.PHONY: eco-compare-views eco-compare-views-bad
eco-compare-views: $(VIEWS)/MANIFEST.txt $(ECO_VIEWS)/MANIFEST.txt
	@mkdir -p $(ECO_BUILD)/checks
	python3 scripts/compare_abstracts.py --reference $(VIEWS)/corsica_ldpc.lef --candidate $(ECO_VIEWS)/corsica_ldpc.lef
	@for corner in SS TT FF; do \
		python3 scripts/compare_models.py $(VIEWS)/corsica_ldpc_$$corner.lib $(ECO_VIEWS)/corsica_ldpc_$$corner.lib \
			--report $(ECO_BUILD)/checks/models_$$corner.rpt | tail -1 || exit 1; \
	done

eco-compare-views-bad: $(VIEWS)/MANIFEST.txt
	@mkdir -p $(ECO_BUILD)/checks
	sed 's/pin("scan_in\[7\]")/pin("scan_in_7")/' $(VIEWS)/corsica_ldpc_SS.lib > $(ECO_BUILD)/checks/model_bad.lib
	@if python3 scripts/compare_models.py $(VIEWS)/corsica_ldpc_SS.lib $(ECO_BUILD)/checks/model_bad.lib > /dev/null; then \
		echo "eco-compare-views-bad: the comparison passed a model with a pin renamed"; exit 1; \
	else \
		echo "eco-compare-views-bad: the comparison refused the model with a pin renamed, as it must"; \
	fi

# Sign-off of the grade's ECO level, after the base: the ECO stage on the
# rebuilt base, the sign-off command, the ECO's own checks and its views
ECO_CHECKS := eco-cases eco-cases-bad eco-model-tests eco-regression eco-regression-bad hooks \
	eco-spares eco-spares-bad eco-layers eco-layers-bad eco-stage-bad eco-boxed-spares eco-net-timing eco-clocks eco-idle-power eco-scan-shift \
	eco-reset-x eco-mode-reset-bad
signoff-eco: $(ECO_FLOW)/eco.gds $(ECO_BUILD)/synth/corsica_ldpc.v
	@status=0; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j 8 --record --out $(ECO_BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-views || status=1; \
	$(MAKE) --no-print-directory -k eco-compare-views eco-compare-views-bad || status=1; \
	exit $$status

# Idle against full-load standard-cell power: power over the workload's idle
# window, against the full-load window of the whole sign-off run
idle-power: $(BUILD)/signoff/full/report.json
	@mkdir -p $(BUILD)/checks
	signoff run $(SIGNOFF_CONFIG) --only power -j 4 -D power_from=idle_start_ns -D power_to=idle_end_ns \
		--out $(BUILD)/signoff/power-idle > $(BUILD)/checks/power_idle.log 2>&1 || { tail -20 $(BUILD)/checks/power_idle.log; exit 1; }
	python3 scripts/idle_power.py --idle $(BUILD)/signoff/power-idle/report.json --load $(BUILD)/signoff/full/report.json

# The check must refuse an idle window that draws too much.
idle-power-bad:
	@if python3 scripts/idle_power.py --idle tests/cases/idle_power_bad/idle.json --load tests/cases/idle_power_bad/load.json; then \
		echo "idle-power-bad: the check passed a bad idle window"; exit 1; \
	else \
		echo "idle-power-bad: the check refused the bad idle window, as it must"; \
	fi

# The 1 GHz grade must keep the released outline and pin map, so its abstract
# is compared with the 850 MHz grade's, shape by shape, and the comparison must
# refuse a copy with four faults.
ABSTRACT_850 := build/views/corsica_ldpc.lef
ABSTRACT_1GHZ := build/1ghz/views/corsica_ldpc.lef
.PHONY: compare-abstracts compare-abstracts-bad
compare-abstracts:
	$(MAKE) --no-print-directory GRADE=850mhz base-views
	$(MAKE) --no-print-directory GRADE=1ghz base-views
	python3 scripts/compare_abstracts.py --reference $(ABSTRACT_850) --candidate $(ABSTRACT_1GHZ)

compare-abstracts-bad:
	$(MAKE) --no-print-directory GRADE=850mhz base-views
	@mkdir -p $(BUILD)/checks
	python3 tests/cases/abstract_bad/write_bad.py $(ABSTRACT_850) $(BUILD)/checks/abstract_bad.lef
	@if python3 scripts/compare_abstracts.py --reference $(ABSTRACT_850) --candidate $(BUILD)/checks/abstract_bad.lef \
		> $(BUILD)/checks/abstract_bad.log; then \
		cat $(BUILD)/checks/abstract_bad.log; echo "compare-abstracts-bad: the comparison passed a bad abstract"; exit 1; \
	fi; \
	cat $(BUILD)/checks/abstract_bad.log; \
	for fault in "outline: size" "pin VDD: 1 of 135 shapes" "pin m_axis_tvalid: 1 of 1 shapes" "pin scan_en: layers M4"; do \
		grep -q "FAIL $$fault" $(BUILD)/checks/abstract_bad.log || { echo "compare-abstracts-bad: '$$fault' not found"; exit 1; }; \
	done; \
	echo "compare-abstracts-bad: the comparison found all four faults, as it must"

# The mutant proofs judge the RTL and the bench, which both grades share, so
# they run with the 850 MHz grade's checks alone. Each grade runs the rate
# probes at its own period.
# The compact derivative has no ECO, so it keeps no hook nets. Its RTL is the
# patched copy, so it runs the patched RTL's mutant proofs, the regression with
# the run that its bench list leaves out, and the reset simulation that sees
# the mode register.
GRADE_CHECKS_850mhz := hooks hooks-bad mutant-proofs rate-probes rate-probes-bad compare-models-bad
GRADE_CHECKS_1ghz := hooks hooks-bad compare-abstracts compare-abstracts-bad rate-probes rate-probes-bad
GRADE_CHECKS_compact := eco-regression eco-regression-bad eco-mutant-proofs reset-mode-x reset-mode-x-bad \
	rate-probes rate-probes-bad

# Feed points of the static IR drop (the sign-off configuration's [power]
# sources): the strap ends on the die's edges. The released outline's four
# levels share one file; the derivative has its own. make feed-points writes
# the file from the grade's routed DEF, and the check holds it to that DEF.
FEED_POINTS := signoff/feed_$(if $(filter compact,$(GRADE)),compact,released).toml
FEED_POINTS_RUN = python3 scripts/feed_points.py $(FLOW)/6_final.def --source "the routed DEF of $(LEVEL)"
.PHONY: feed-points feed-points-check feed-points-bad
feed-points: $(FLOW)/6_final.def
	$(FEED_POINTS_RUN) --out $(FEED_POINTS)
feed-points-check: $(FLOW)/6_final.def
	$(FEED_POINTS_RUN) --check $(FEED_POINTS)

# The check must refuse a file with one point moved by 10 nm.
feed-points-bad: $(FLOW)/6_final.def
	@mkdir -p $(BUILD)/checks
	@perl -pe 'if (!$$moved && s/^(  \["M7", )([0-9.]+)/$$1 . sprintf("%.3f", $$2 + 0.01)/e) { $$moved = 1 }' \
		$(FEED_POINTS) > $(BUILD)/checks/feed_points_bad.toml
	@if $(FEED_POINTS_RUN) --check $(BUILD)/checks/feed_points_bad.toml > $(BUILD)/checks/feed_points_bad.log; then \
		cat $(BUILD)/checks/feed_points_bad.log; echo "feed-points-bad: the check passed a moved point"; exit 1; \
	fi
	@cat $(BUILD)/checks/feed_points_bad.log
	@[ $$(grep -c 'not on the layout' $(BUILD)/checks/feed_points_bad.log) -eq 1 ] \
		|| { echo "feed-points-bad: refused for another reason"; exit 1; }
	@echo "feed-points-bad: the check refused the moved point, as it must"

checks: check-floorplan check-layout check-clocks check-floorplan-bad check-layout-bad check-clocks-bad \
	check-spares check-spares-final check-spares-bad feed-points-check feed-points-bad \
	scan-shift scan-shift-bad reset-x reset-x-bad idle-power idle-power-bad table-check table-check-bad \
	$(GRADE_CHECKS_$(GRADE))

# Full sign-off from a clean checkout: every stage to the GDS, the sign-off
# command and the project's own checks. It goes on after a failure, so that
# every check has its figure, and fails if any of them failed.
signoff: $(FLOW)/6_final.gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 8 --record --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	$(MAKE) --no-print-directory base-views || status=1; \
	$(if $(filter compact,$(GRADE)),,$(MAKE) --no-print-directory signoff-eco || status=1;) \
	exit $$status

ci-flow: place check-floorplan check-floorplan-bad check-spares check-spares-bad

# The compact derivative's pin map, derived from the released one for its die
# (flow/floorplan_compact.tcl: 175.932 x 233.010 um), with the west pins below
# the map macros' halo (at 60.2 um), the south pins west of the west bank
# column's halo (at 89.4 um), and every pin on its released edge in its
# released order. flow/pins_compact.tcl is committed; regenerate, never edit it.
.PHONY: pins-compact
pins-compact:
	python3 scripts/pin_table.py --remap flow/pins.tcl --source "flow/pins.tcl (release 1.0.1's map)" \
		--old-die 202.446 251.910 --die 175.932 233.010 --west-top 56.0 --south-right 87.0 \
		--out flow/pins_compact.tcl

# Scan shift through every chain of the final netlist, with the kit's cell
# models and the macros' models
DFT := $(BUILD)/dft
KIT_VERILOG := $(FLOW_HOME)/platforms/asap7/verilog
CELL_MODELS := $(foreach group,AO INVBUF OA SIMPLE,$(KIT_VERILOG)/stdcell/asap7sc7p5t_$(group)_RVT_TT_201020.v) \
	$(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $(KIT_VERILOG)/stdcell/empty.v
MACRO_MODELS := $(KIT_VERILOG)/fakeram7_2048x39.v $(KIT_VERILOG)/fakeram_256x128.v models/fakeregfile_64x64.v
SCAN_CHAINS = python3 scripts/scan_chains.py --netlist $(FLOW)/6_final.v --stitch-report $(FLOW)/4_place.log
scan_shift = $(call sim_netlist,scan_shift_tb,dut,$(1)/netlist.sdf,tests/scan/scan_shift_tb.v $(1)/netlist.v \
	$(CELL_MODELS) $(MACRO_MODELS)) +chains=$(1)/chains.hex > $(1)/shift.log 2>&1

.PHONY: scan-shift scan-shift-bad reset-x reset-x-bad

scan-shift: $(FLOW)/6_final.v
	$(SCAN_CHAINS) --out $(DFT)/scan
	@$(call scan_shift,$(DFT)/scan); status=$$?; \
	grep -E '^chain |SCAN SHIFT' $(DFT)/scan/shift.log || tail -20 $(DFT)/scan/shift.log; \
	[ $$status -eq 0 ] && grep -q 'SCAN SHIFT PASS' $(DFT)/scan/shift.log

# The simulation must find the chain that the case breaks, and no other.
scan-shift-bad: $(FLOW)/6_final.v
	$(SCAN_CHAINS) --out $(DFT)/scan_bad --reconnect tests/cases/scan_chain_break.txt
	@broken=$$(awk '!/^#/ && NF {printf "%s%s", separator, $$1; separator = " "}' tests/cases/scan_chain_break.txt); \
	if $(call scan_shift,$(DFT)/scan_bad); then \
		echo "scan-shift-bad: the simulation passed a broken chain"; exit 1; \
	fi; \
	grep -E '^chain |SCAN SHIFT' $(DFT)/scan_bad/shift.log; \
	if grep -qx ".*SCAN SHIFT FAIL: chains $$broken" $(DFT)/scan_bad/shift.log; then \
		echo "scan-shift-bad: the simulation found chain $$broken broken, as it must"; \
	else \
		echo "scan-shift-bad: the simulation did not single out chain $$broken"; exit 1; \
	fi

# Four-state reset simulation of the RTL, and of a copy with one register's
# reset removed, which it must catch
RESET_MODELS := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v $(MACRO_MODELS)
reset_x = $(call sim_rtl,reset_x_tb,tests/reset/reset_x_tb.v $(1) $(RESET_MODELS)) > $(2) 2>&1

reset-x: $(DESIGN_RTL)
	@test -n "$(DESIGN_RTL)" || { echo "no RTL: the design description lists no files"; exit 1; }
	@mkdir -p $(DFT)
	@$(call reset_x,$(DESIGN_RTL),$(DFT)/reset_x.log); status=$$?; \
	grep -E '^unknown|RESET X' $(DFT)/reset_x.log || tail -20 $(DFT)/reset_x.log; \
	[ $$status -eq 0 ] && grep -q 'RESET X PASS' $(DFT)/reset_x.log

reset-x-bad: $(RTL_FILES) tests/cases/reset_x_bad.patch
	rm -rf $(DFT)/reset_x_bad
	mkdir -p $(DFT)/reset_x_bad
	cp -r rtl $(DFT)/reset_x_bad/
	patch -s -p1 -d $(DFT)/reset_x_bad < tests/cases/reset_x_bad.patch
	@if $(call reset_x,$(addprefix $(DFT)/reset_x_bad/,$(RTL_FILES)),$(DFT)/reset_x_bad.log); then \
		echo "reset-x-bad: the simulation passed an RTL with a register left out of reset"; exit 1; \
	fi; \
	grep -E '^unknown|RESET X' $(DFT)/reset_x_bad.log; \
	if grep -q 'RESET X FAIL' $(DFT)/reset_x_bad.log; then \
		echo "reset-x-bad: the simulation found the unknown output, as it must"; \
	else \
		echo "reset-x-bad: the simulation failed without finding an unknown output"; exit 1; \
	fi

# Four-state reset simulation through the first decode of a small code, whose
# stop decision must stay known: an unknown mode register (patched RTL) shows
# only there, since an unknown "if" in the simulator runs as false. It uses the
# plain-writing RAM copies of eco/eco.mk, because the kit's models OR a new
# word into the unknown one and the map words would come back unknown.
reset_mode_x = $(call sim_rtl,reset_mode_x_tb,tests/reset/reset_mode_x_tb.v $(1) $(ECO_MODELS)) > $(2) 2>&1

.PHONY: reset-mode-x reset-mode-x-bad
reset-mode-x: $(DESIGN_RTL) $(ECO_MODELS)
	@test -n "$(DESIGN_RTL)" || { echo "no RTL: the design description lists no files"; exit 1; }
	@mkdir -p $(DFT)
	@$(call reset_mode_x,$(DESIGN_RTL),$(DFT)/reset_mode_x.log); status=$$?; \
	grep -E '^unknown|^wrong|RESET MODE X' $(DFT)/reset_mode_x.log || tail -20 $(DFT)/reset_mode_x.log; \
	[ $$status -eq 0 ] && grep -q 'RESET MODE X PASS' $(DFT)/reset_mode_x.log

# With the mode register's reset taken out of the patched copy, the stop
# decision must be the first unknown that the simulation reports.
reset-mode-x-bad: $(ECO)/source.sha256 $(ECO_MODELS) tests/cases/eco_mode_reset_bad.patch
	rm -rf $(DFT)/reset_mode_x_bad
	mkdir -p $(DFT)/reset_mode_x_bad
	cp -r $(ECO_SRC)/rtl $(DFT)/reset_mode_x_bad/rtl
	patch -s -p1 -F0 --no-backup-if-mismatch -d $(DFT)/reset_mode_x_bad < tests/cases/eco_mode_reset_bad.patch
	@log=$(DFT)/reset_mode_x_bad.log; \
	if $(call reset_mode_x,$(addprefix $(DFT)/reset_mode_x_bad/,$(RTL_FILES)),$$log); then \
		echo "reset-mode-x-bad: the simulation passed an RTL with the mode register left out of reset"; exit 1; \
	fi; \
	grep -m 1 '^unknown' $$log; \
	grep -E '^wrong|RESET MODE X' $$log; \
	if grep -q 'RESET MODE X FAIL' $$log && grep -m 1 '^unknown' $$log | grep -q '^unknown: decode_stop = x '; then \
		echo "reset-mode-x-bad: the simulation found the unknown stop decision, as it must"; \
	else \
		echo "reset-mode-x-bad: the simulation failed without finding the unknown stop decision"; exit 1; \
	fi

# The comparison of models must find a delay 20 ps later at an equal load
# behind a load index that doubles, and list the index change (DR-58).
.PHONY: compare-models-bad
compare-models-bad:
	@mkdir -p $(BUILD)/checks
	@if python3 scripts/compare_models.py tests/cases/compare_models_bad/base.lib tests/cases/compare_models_bad/eco.lib \
		--limit 5 --report $(BUILD)/checks/compare_models_bad.rpt > /dev/null; then \
		echo "compare-models-bad: the comparison passed a delay 20 ps later behind a load index change"; exit 1; \
	fi; grep -qF "20.00  status_cycles[1] from core_clk (rising_edge, -) cell_rise at index_1 11.52" $(BUILD)/checks/compare_models_bad.rpt \
		&& grep -qF "index_1 (total_output_net_capacitance) 1.44 2.88 5.76 11.52 -> 2.88 5.76 11.52 23.04" $(BUILD)/checks/compare_models_bad.rpt \
		&& grep -qF "FAIL a value changed by 20.00, over the limit of 5.0" $(BUILD)/checks/compare_models_bad.rpt \
		|| { cat $(BUILD)/checks/compare_models_bad.rpt; exit 1; }; \
	echo "compare-models-bad: the comparison refused the delay 20 ps later at 11.52 fF and listed the index change, as it must"

# Table mutants 6, 31 and 16 of the sign-off draw change no corrected
# magnitude, shown over every input
.PHONY: table-check table-check-bad
table-check: rtl/ldpc_phi_table.v rtl/ldpc_psi_table.v rtl/ldpc_theta_table.v
	python3 scripts/check_tables.py

# The same check on a copy with one psi entry patched must find all three visible.
table-check-bad: tests/cases/table_check_bad.patch
	rm -rf $(BUILD)/checks/table_check_bad
	mkdir -p $(BUILD)/checks/table_check_bad
	cp -r rtl $(BUILD)/checks/table_check_bad/
	patch -s -p1 -d $(BUILD)/checks/table_check_bad < tests/cases/table_check_bad.patch
	@if python3 scripts/check_tables.py --rtl $(BUILD)/checks/table_check_bad/rtl > $(BUILD)/checks/table_check_bad.log; then \
		cat $(BUILD)/checks/table_check_bad.log; \
		echo "table-check-bad: the check passed a patched psi table"; exit 1; \
	fi; \
	cat $(BUILD)/checks/table_check_bad.log; \
	for number in 6 31 16; do \
		grep -q "^TABLE CHECK FAIL: mutant $$number " $(BUILD)/checks/table_check_bad.log || \
			{ echo "table-check-bad: mutant $$number not found visible"; exit 1; }; \
	done; \
	echo "table-check-bad: the check found mutants 6, 31 and 16 visible on the patched table, as it must"

# One-iteration rate probes at the grade's period, on the testbench built with
# Verilator as the sign-off bench check builds it, from the grade's RTL
RATE_PROBES := $(BUILD)/rate_probes
RATE_BENCH := $(RATE_PROBES)/obj/bench
RATE_RAMS := $(RATE_PROBES)/models/fakeram7_2048x39.v $(RATE_PROBES)/models/fakeram_256x128.v
RATE_MODELS := $(KIT_VERILOG)/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	$(KIT_VERILOG)/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v models/fakeregfile_64x64.v $(RATE_RAMS)
RATE_GRADE := $(if $(filter 1ghz,$(GRADE)),1ghz,850mhz)
RATE_PROBES_RUN = python3 scripts/rate_probes.py --bench $(RATE_BENCH) --grade $(RATE_GRADE)
.PHONY: rate-probes rate-probes-bad

# The kit's RAM models OR the new word into the old one, so a second map or
# message write corrupts it. The copies write plainly, as the sign-off bench
# models do.
$(RATE_PROBES)/models/%.v: $(KIT_VERILOG)/%.v
	@mkdir -p $(@D)
	sed 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' $< > $@
	@grep -q 'mem\[addr_in\] <= (wd_in);' $@ || { echo "$<: write statement not found"; rm -f $@; exit 1; }

$(RATE_PROBES)/bench.inputs: tb/corsica_ldpc_tb.sv $(DESIGN_RTL) $(RATE_MODELS) FORCE
	@test -n "$(DESIGN_RTL)" || { echo "no RTL: the design description lists no files"; exit 1; }
	$(record_inputs)
$(RATE_BENCH): $(RATE_PROBES)/bench.inputs
	rm -rf $(RATE_PROBES)/obj
	verilator --binary --timing --timescale 1ns/1ps --top-module corsica_ldpc_tb -o bench --Mdir $(RATE_PROBES)/obj -j 4 \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN \
		-DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
		$(RATE_MODELS) $(DESIGN_RTL) tb/corsica_ldpc_tb.sv > $(RATE_PROBES)/build.log 2>&1 \
		|| { tail -20 $(RATE_PROBES)/build.log; exit 1; }

rate-probes: $(RATE_BENCH)
	$(RATE_PROBES_RUN) --logs $(RATE_PROBES)/logs tests/cases/probes/regular tests/cases/probes/irregular \
		tests/cases/probes/code_33_25 tests/cases/probes/long_rows tests/cases/probes/rows_63

# The script must refuse a run that fails after printing its figure, a passing
# run without a figure and a passing run under the rate.
rate_probe_refused = if $(RATE_PROBES_RUN) --logs $(RATE_PROBES)/bad tests/cases/rate_probes_bad/$(1) \
		> $(RATE_PROBES)/bad_$(1).log 2>&1; then \
		cat $(RATE_PROBES)/bad_$(1).log; echo "rate-probes-bad: the script passed $(1)"; exit 1; \
	fi; \
	grep '^RATE PROBES FAIL' $(RATE_PROBES)/bad_$(1).log; \
	[ $$(grep -c '^RATE PROBES FAIL: .*$(2)' $(RATE_PROBES)/bad_$(1).log) -eq 1 ] \
		|| { echo "rate-probes-bad: $(1) refused for another reason"; exit 1; }

rate-probes-bad: $(RATE_BENCH)
	@$(call rate_probe_refused,failing,BENCH FAIL: codeword 3: status_iterations)
	@$(call rate_probe_refused,no_figure,no edges-per-cycle figure)
	@$(call rate_probe_refused,slow,under 6.5)
	@echo "rate-probes-bad: the script refused the three bad runs, as it must"

# Formal proofs that the draw's surviving mutants change no output, each with a
# bad case that must fail. MUTANT_PROOF_JOBS sets how many proofs run at once.
MUTANT_PROOF_JOBS ?= 4
.PHONY: mutant-proofs
mutant-proofs:
	python3 scripts/mutant_proofs.py --jobs $(MUTANT_PROOF_JOBS)

# Picture of the routed block of the grade, standard cells coloured by unit.
# PICTURE_RUN names the run that routed the DEF, such as "run 9, commit abc1234".
PICTURE_RUN ?=
picture: $(FLOW)/6_final.def $(FLOW)/6_final.v
	python3 scripts/layout_picture.py --def $(FLOW)/6_final.def --netlist $(FLOW)/6_final.v --lef $(KIT_LEFS) \
		--title "$(PICTURE_RUN)" --out doc/images/layout_$(GRADE).png

# Picture of the ECO level's routed block, with the spares that the ECO took
# ringed (from make eco-spares)
eco-picture: $(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.v $(ECO_BUILD)/checks/spares_eco.rpt
	python3 scripts/layout_picture.py --def $(ECO_FLOW)/eco.def --netlist $(ECO_FLOW)/eco.v --lef $(KIT_LEFS) \
		--in-use $(ECO_BUILD)/checks/spares_eco.rpt --title "$(PICTURE_RUN)" --out doc/images/layout_eco_$(GRADE).png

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
	rm -rf $(BUILD)/synth/* $(FLOW)/* $(BUILD)/equivalence $(BUILD)/checks
