# Purlin-PPU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Block: ppu (eight lanes, design.json) or ppu_l4 (four lanes, designs/ppu_l4.json)
# Each block builds under a folder of its own; the eight-lane block keeps
# build/ itself, which its ECOs and the fold's proof expect.
DESIGN ?= ppu
DESIGN_FILE := $(if $(filter ppu,$(DESIGN)),design.json,designs/$(DESIGN).json)
BLOCK_DIR := $(if $(filter ppu,$(DESIGN)),build,build/$(DESIGN))
BUILD ?= $(BLOCK_DIR)/flow
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
IMAGES := $(BUILD)/images
VIEWS := $(BUILD)/views

# Sources from the design description
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))$(1)))')
RTL_FILES := $(call json_list,["files"])
RTL_INCLUDES := $(call json_list,["inc"])
FLOW_SCRIPTS := flow/util.tcl flow/blocks/$(DESIGN).tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc

export FLOW_DESIGN := $(DESIGN)
export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_NETLIST := $(abspath $(SYNTH_DIR)/$(DESIGN).v)

include tools/flow.mk
include tools/sim.mk

# Metal-only ECO
# A make call with BUILD=$(ECO_BUILD) builds the ECO's layout from the
# patched RTL and the block's routed base, and every later target (GDS,
# views, checks) runs on the ECO's results as it does on the base's. Both
# stand in the block's folder, so an ECO of ppu_l4 builds on
# build/ppu_l4/flow.
include eco/eco.mk
BASE_BUILD := $(BLOCK_DIR)/flow
ECO_BUILD := $(ECO_DIR)/flow
ECO_WORK := $(ECO_DIR)/patch
ifeq ($(BUILD),$(ECO_BUILD))
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design_root.json"))["files"]))')
export ECO_BASE := $(abspath $(BASE_BUILD)/results)
export ECO_EDITS := $(abspath $(ECO_WORK)/edits.tcl)
endif

.PHONY: synth floorplan place cts route eco gds views images equiv signoff ci-flow clean-flow

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.odb
cts: $(RESULTS)/5_cts.odb
route: $(RESULTS)/6_route.odb
eco: $(RESULTS)/7_eco.odb
gds: $(RESULTS)/$(DESIGN).gds
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN).v \
    $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_slow.spef \
    $(VIEWS)/$(DESIGN)_fast.spef $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc
images: $(IMAGES)/4_place.png $(IMAGES)/6_route.png

# The four-lane block's views and layout, into build/ppu_l4/flow
.PHONY: views-l4 gds-l4
views-l4:
	$(MAKE) DESIGN=ppu_l4 views
gds-l4:
	$(MAKE) DESIGN=ppu_l4 gds

# Content stamps
# A stamp holds the checksums of a stage's inputs and of the settings
# sections that it reads, and is rewritten only when they change, so a
# stage runs again on a change of content and never on a date alone.
COMMON_SECTIONS := Design_and_kit Corners Constraints Cells Routing_layers

define stamp
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1) /dev/null; \
	  for section in $(COMMON_SECTIONS) $(2); do \
	    awk -v name=$$section '/^[#] / && last == "" {title = substr($$0, 3); gsub(/ /, "_", title); on = (title == name)} {last = $$0} on' \
	      flow/settings.tcl | sha256sum | sed "s|-|settings $$section|"; \
	  done; echo '$(3) $(FLOW_TIMER)' | sha256sum | sed 's|-|options|'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else \
	  echo "stamp: $(@F) changed:" $$(diff $@ $@.new 2>/dev/null | sed -n 's/^> [0-9a-f]*  //p'); mv $@.new $@; fi
endef

$(STAMPS)/synth.sum: $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(call stamp,$(RTL_FILES) tools/synth.tcl constraints/func.sdc,,$(SYNTH_SETTINGS))
$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/$(DESIGN).v flow/floorplan.tcl flow/scan_replace.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS) $(SDC_FILES),Floorplan Routing)
$(STAMPS)/pins.sum: $(RESULTS)/1_floorplan.odb flow/pins.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Pins)
$(STAMPS)/pdn.sum: $(RESULTS)/2_pins.odb flow/pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Power_grid)
$(STAMPS)/place.sum: $(RESULTS)/3_pdn.odb flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS) $(SDC_FILES),Placement Spare_cells Routing)
$(STAMPS)/cts.sum: $(RESULTS)/4_place.odb flow/cts.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Clock_tree)
$(STAMPS)/route.sum: $(RESULTS)/5_cts.odb flow/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Routing)
$(STAMPS)/eco.sum: $(RESULTS)/6_route.odb flow/eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Routing Routed_fixes)
$(STAMPS)/final.sum: $(RESULTS)/7_eco.odb flow/final.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Routing Final_layout)
$(STAMPS)/gds.sum: $(RESULTS)/$(DESIGN).def flow/gds.py flow/fill.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),)
$(STAMPS)/views.sum: $(RESULTS)/8_final.odb flow/views.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Routing)

# Synthesis
$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sum
	@mkdir -p $(LOGS)
	$(run_synthesis)

# Layout stages
$(RESULTS)/1_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,floorplan)
$(RESULTS)/2_pins.odb: $(STAMPS)/pins.sum
	$(call run_layout,pins)
$(RESULTS)/3_pdn.odb: $(STAMPS)/pdn.sum
	$(call run_layout,pdn)
$(RESULTS)/4_place.odb: $(STAMPS)/place.sum
	$(call run_layout,place)
$(RESULTS)/5_cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,cts)
$(RESULTS)/6_route.odb: $(STAMPS)/route.sum
	$(call run_layout,route)
$(RESULTS)/7_eco.odb: $(STAMPS)/eco.sum
	$(call run_layout,eco)
ifeq ($(BUILD),$(ECO_BUILD))
# The stage then traces the ECO's chains against its scan plan and writes
# their order, the ECO's scan description, beside its reports.
$(RESULTS)/8_final.odb $(RESULTS)/$(DESIGN).def $(RESULTS)/$(DESIGN).v $(RESULTS)/$(DESIGN).spef \
    $(RESULTS)/$(DESIGN).sdc &: $(STAMPS)/spare_eco.sum
	$(call run_layout,spare_eco)
	python3 scripts/eco_patch.py chains --layout $(RESULTS)/$(DESIGN).def --plan $(ECO_WORK)/scan.json \
	    --out $(BUILD)/reports 2>&1 | tee $(LOGS)/spare_eco_chains.log
else
$(RESULTS)/8_final.odb $(RESULTS)/$(DESIGN).def $(RESULTS)/$(DESIGN).v $(RESULTS)/$(DESIGN).spef \
    $(RESULTS)/$(DESIGN).sdc &: $(STAMPS)/final.sum
	$(call run_layout,final)
endif

# ECO edits: the changed logic of the patched netlist, mapped onto spares
# The base's synthesized netlist and routed layout are compared with the
# ECO's netlist, and the edits rewire spare cells alone.
# The mapping runs again without every spare type that the mapped cone,
# with the last gates that the assignment adds after it, needs more of than
# the clusters nearest the change hold, so that its gates stay near it, up
# to five times; the inverter and the two-input NAND, which map anything,
# stay.
ECO_MAP_KEEP := sg13g2_inv_1 sg13g2_nand2_1
ECO_MAP_ROUNDS := 5
$(STAMPS)/spare_eco_patch.sum: $(SYNTH_DIR)/$(DESIGN).v $(BASE_BUILD)/synth/$(DESIGN).v $(BASE_BUILD)/results/$(DESIGN).def \
    $(BASE_BUILD)/results/$(DESIGN).v \
    scripts/eco_patch.py scripts/eco_netlist.py scripts/scan_trace.py tools/eco_map.sh FORCE
	$(call stamp,$(filter-out FORCE,$^),Spare_cells)
$(ECO_WORK)/edits.tcl: $(STAMPS)/spare_eco_patch.sum
	@mkdir -p $(ECO_WORK) $(LOGS)
	python3 scripts/eco_patch.py cone --base-synth $(BASE_BUILD)/synth/$(DESIGN).v --new-synth $(SYNTH_DIR)/$(DESIGN).v \
	    --base-netlist $(BASE_BUILD)/results/$(DESIGN).v --base-def $(BASE_BUILD)/results/$(DESIGN).def \
	    $(addprefix --lib ,$(SYNTH_LIBS)) --out $(ECO_WORK) 2>&1 | tee $(LOGS)/spare_eco_cone.log
	: > $(ECO_WORK)/barred.txt
	: > $(LOGS)/spare_eco_map.log
	for round in $$(seq $(ECO_MAP_ROUNDS)); do \
	  types=$$(for cell in $(SPARE_LOGIC); do grep -qx $$cell $(ECO_WORK)/barred.txt || echo $$cell; done); \
	  tools/eco_map.sh $(ECO_WORK)/cone.v $(ECO_WORK)/mapped.v $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	      $(PLATFORM_DIR)/lef/sg13g2_tech.lef $$types 2>&1 | tee -a $(LOGS)/spare_eco_map.log; \
	  python3 scripts/eco_patch.py types --cone $(ECO_WORK) --mapped $(ECO_WORK)/mapped.v \
	      --base-def $(BASE_BUILD)/results/$(DESIGN).def $(addprefix --keep ,$(ECO_MAP_KEEP)) \
	      --out $(ECO_WORK)/short.txt 2>&1 | tee -a $(LOGS)/spare_eco_map.log; \
	  test -s $(ECO_WORK)/short.txt || break; \
	  cat $(ECO_WORK)/short.txt >> $(ECO_WORK)/barred.txt; \
	done
	python3 scripts/eco_patch.py assign --cone $(ECO_WORK) --mapped $(ECO_WORK)/mapped.v \
	    --base-def $(BASE_BUILD)/results/$(DESIGN).def $(addprefix --lib ,$(SYNTH_LIBS)) --out $(ECO_WORK) \
	    2>&1 | tee $(LOGS)/spare_eco_assign.log
$(STAMPS)/spare_eco.sum: $(ECO_WORK)/edits.tcl $(BASE_BUILD)/results/8_final.odb flow/spare_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Routing Routed_fixes)

# Stream out, then fill
$(RESULTS)/$(DESIGN).gds: $(STAMPS)/gds.sum
	$(run_gds)

# Hand-off views
# Each corner's timing model and parasitics come from a session of its own,
# so that no view takes another corner's delays.
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)

# Keep the mode stamps, which a pattern rule makes
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(STAMPS)/views_$(mode)_sdc.sum)

$(STAMPS)/views_timing.sum: $(STAMPS)/views.sum constraints/func.sdc FORCE
	$(call stamp,$(filter-out FORCE,$^),)
$(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_slow.spef $(RESULTS)/$(DESIGN)_abstract.lef &: \
    $(STAMPS)/views_timing.sum
	$(call run_view,flow/views.tcl,VIEW_CORNER=slow VIEW_ABSTRACT=$(abspath $(RESULTS)/$(DESIGN)_abstract.lef),views_slow)
$(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN)_fast.spef &: $(STAMPS)/views_timing.sum
	$(call run_view,flow/views.tcl,VIEW_CORNER=fast,views_fast)

$(STAMPS)/views_lef.sum: $(RESULTS)/$(DESIGN)_abstract.lef $(RESULTS)/$(DESIGN).def scripts/lef_antenna.py FORCE
	$(call stamp,$(filter-out FORCE,$^) $(VIEW_LEFS),)
$(VIEWS)/$(DESIGN).lef: $(STAMPS)/views_lef.sum
	python3 scripts/lef_antenna.py --abstract $(RESULTS)/$(DESIGN)_abstract.lef --def $(RESULTS)/$(DESIGN).def \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(VIEW_LEFS)) --out $@ 2>&1 | tee $(LOGS)/views_lef.log

$(STAMPS)/views_%_sdc.sum: constraints/%.sdc flow/views_sdc.tcl $(RESULTS)/8_final.odb \
    $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN)_$(corner).spef) FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),)
$(VIEWS)/$(DESIGN)_%.sdc: $(STAMPS)/views_%_sdc.sum
	$(call run_view,flow/views_sdc.tcl,VIEW_MODE=$*,views_$*_sdc)

$(VIEWS)/$(DESIGN).gds: $(RESULTS)/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).v: $(RESULTS)/$(DESIGN).v
	@mkdir -p $(VIEWS)
	cp $< $@

# An ECO's views carry its own scan description, the chains that its stage traced
ifeq ($(BUILD),$(ECO_BUILD))
views: $(VIEWS)/$(DESIGN)_scan_chains.rpt $(VIEWS)/$(DESIGN)_scan_chains.order
$(VIEWS)/$(DESIGN)_scan_chains.%: $(RESULTS)/$(DESIGN).def
	@mkdir -p $(VIEWS)
	cp $(BUILD)/reports/scan_chains.$* $@
endif

# Checks of the views
CHECK_VIEWS := python3 scripts/check_views.py --design $(DESIGN) --views $(VIEWS) --def $(RESULTS)/$(DESIGN).def \
    --site-lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --modes $(VIEW_MODES)
VIEW_SELFTEST := $(BUILD)/views_selftest
.PHONY: check-views check-views-selftest

check-views: views
	$(CHECK_VIEWS) 2>&1 | tee $(LOGS)/check_views.log

# Each bad input must fail its check
check-views-selftest: views
	@mkdir -p $(VIEW_SELFTEST)
	@echo "check-views-selftest: antenna values of an input that reaches no gate"
	if python3 scripts/lef_antenna.py --abstract tests/cases/checks/views_unloaded_input.lef --def tests/cases/checks/views_unloaded_input.def \
	    --tech $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(addprefix --lef ,$(VIEW_LEFS)) --out $(VIEW_SELFTEST)/unloaded_input.lef \
	    2>&1 | tee $(LOGS)/views_selftest_lef.log; then \
	  echo "check-views-selftest: FAILED, the unloaded input passed"; exit 1; fi
	grep -q "FAIL input spare_in reaches no gate" $(LOGS)/views_selftest_lef.log
	$(CHECK_VIEWS) --self-test $(VIEW_SELFTEST) 2>&1 | tee $(LOGS)/check_views_selftest.log
	@echo "check-views-selftest: stand-alone constraints with a larger setup uncertainty"
	{ cat $(VIEWS)/$(DESIGN)_func.sdc; echo 'set_clock_uncertainty -setup 0.5 [all_clocks]'; } > $(VIEW_SELFTEST)/func_uncertainty.sdc
	if $(call run_view,flow/views_sdc.tcl,VIEW_MODE=func VIEW_SDC=$(abspath $(VIEW_SELFTEST)/func_uncertainty.sdc),views_selftest_sdc); then \
	  echo "check-views-selftest: FAILED, the changed constraints passed"; exit 1; fi
	grep -q "port slacks of .* differ from" $(LOGS)/views_selftest_sdc.log
	@echo "check-views-selftest: PASSED, every bad input failed"

# IR-drop feed points of the block, at the chip's strap crossings over its routed grid
.PHONY: power-sources
power-sources: $(RESULTS)/$(DESIGN).def
	python3 scripts/power_sources.py $< signoff/$(DESIGN).power.toml

# Pictures
$(IMAGES)/%.png: $(RESULTS)/%.odb
	$(call run_image,$*)

# Equivalence of the final netlist with the RTL
equiv: $(RESULTS)/$(DESIGN).v
	$(run_equivalence)

# Whole flow as CI runs it, through detailed routing and the routed fixes
ci-flow: $(RESULTS)/7_eco.odb
	$(call run_check,7_eco)

# Stricter antenna check of the layout, outside sign-off (over half an hour)
.PHONY: antenna-strict antenna-strict-selftest
# Fill is left out, since no fill shape joins a gate.
antenna-strict: $(RESULTS)/$(DESIGN).gds
	env KLAYOUT=$(STREAM) ANTENNA_THREADS=$(THREADS) scripts/antenna_strict.sh $(RESULTS)/$(DESIGN)_nofill.gds \
	    $(DESIGN) $(BUILD)/antenna

# Show that the check fails on an unprotected input and passes once a diode guards it
antenna-strict-selftest:
	env SELFTEST_DIR=$(BUILD)/antenna_selftest $(STREAM) -zz -r scripts/antenna_selftest.py
	! env KLAYOUT=$(STREAM) ANTENNA_THREADS=1 scripts/antenna_strict.sh $(BUILD)/antenna_selftest/unprotected.gds \
	    antenna_test $(BUILD)/antenna_selftest/unprotected
	env KLAYOUT=$(STREAM) ANTENNA_THREADS=1 scripts/antenna_strict.sh $(BUILD)/antenna_selftest/protected.gds \
	    antenna_test $(BUILD)/antenna_selftest/protected
	@echo "antenna-strict-selftest: passed"

# Routing of a small top to the abstract's pins
# A top that joins each of its pins to one of the block's is placed around
# the block's LEF and routed on the block's signal layers. Every block pin
# must be reached with no router violation. The self-test moves one pin under
# the block's obstruction, where no route reaches it, and one onto another
# pin, which shorts them.
ACCESS_DIR := $(BLOCK_DIR)/pin_access
.PHONY: pin-access pin-access-selftest
run_pin_access = mkdir -p $(2) && python3 scripts/model_top.py $(VIEWS)/$(DESIGN)_slow.lib --cell $(DESIGN) --wrapper --out $(2)/top.v \
    && env ACCESS_TOP=$(2)/top.v ACCESS_LEF=$(1) ACCESS_LIB=$(VIEWS)/$(DESIGN)_slow.lib ACCESS_OUT=$(2) \
    ACCESS_THREADS=$(THREADS) $(LAYOUT) -exit scripts/pin_access.tcl > $(2)/pin_access.log 2>&1; \
    grep '^pin_access:' $(2)/pin_access.log

pin-access: views
	$(call run_pin_access,$(VIEWS)/$(DESIGN).lef,$(ACCESS_DIR))
	@grep -q '^pin_access: PASS' $(ACCESS_DIR)/pin_access.log

pin-access-selftest: views
	@mkdir -p $(ACCESS_DIR)/buried $(ACCESS_DIR)/shorted
	@echo "pin-access-selftest: the first signal pin moved under the obstruction"
	python3 tests/pin_access/move_pin.py $(VIEWS)/$(DESIGN).lef --to middle --out $(ACCESS_DIR)/buried/$(DESIGN).lef
	-$(call run_pin_access,$(ACCESS_DIR)/buried/$(DESIGN).lef,$(ACCESS_DIR)/buried)
	@echo "pin-access-selftest: the first signal pin moved onto the second"
	python3 tests/pin_access/move_pin.py $(VIEWS)/$(DESIGN).lef --to neighbour --out $(ACCESS_DIR)/shorted/$(DESIGN).lef
	-$(call run_pin_access,$(ACCESS_DIR)/shorted/$(DESIGN).lef,$(ACCESS_DIR)/shorted)
	@for case in buried shorted; do \
	  if grep -q '^pin_access: PASS' $(ACCESS_DIR)/$$case/pin_access.log; then \
	    echo "pin-access-selftest: FAILED, the $$case pin passed"; exit 1; fi; \
	  grep -q '^pin_access: FAIL' $(ACCESS_DIR)/$$case/pin_access.log || { \
	    echo "pin-access-selftest: FAILED, the $$case case ended without a verdict"; exit 1; }; \
	done
	@echo "pin-access-selftest: PASSED, both bad abstracts failed"

# Fill effect on setup, estimated with the fill as grounded wires
FILL_TIMING_DIR := $(BUILD)/fill_timing
.PHONY: fill-timing picture
fill-timing: $(RESULTS)/$(DESIGN).gds
	@mkdir -p $(FILL_TIMING_DIR)
	env FILL_TOP=$(DESIGN) FILL_GDS=$< FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt $(STREAM) -zz -r scripts/fill_boxes.py
	env FILL_DEF=$(RESULTS)/$(DESIGN).def FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt FILL_OUT=$(FILL_TIMING_DIR) \
	    FILL_THREADS=$(THREADS) $(OPEN_ROAD) -no_init -no_splash -exit scripts/fill_timing.tcl 2>&1 | tee $(LOGS)/fill_timing.log

# The bar must fail a layout whose filled slack lies under it
# The bar is raised 10 ps over the slack that fill-timing measured.
.PHONY: fill-timing-selftest
fill-timing-selftest:
	@slack=$$(sed -n 's/^fill_timing: PASS, worst setup slack \([-0-9.]*\) ns.*/\1/p' $(LOGS)/fill_timing.log); \
	test -n "$$slack" || { echo "fill-timing-selftest: FAILED, no passing make fill-timing to start from"; exit 1; }; \
	bar=$$(python3 -c "print(round($$slack + 0.010, 3))"); \
	echo "fill-timing-selftest: the bar raised to $$bar ns over the measured $$slack ns"; \
	if env FILL_MIN_SLACK=$$bar FILL_DEF=$(RESULTS)/$(DESIGN).def FILL_BOXES=$(FILL_TIMING_DIR)/fill_boxes.txt \
	    FILL_OUT=$(FILL_TIMING_DIR)/selftest FILL_THREADS=$(THREADS) $(OPEN_ROAD) -no_init -no_splash -exit \
	    scripts/fill_timing.tcl > $(LOGS)/fill_timing_selftest.log 2>&1; then \
	  echo "fill-timing-selftest: FAILED, the layout passed a bar over its slack"; exit 1; fi; \
	grep -m1 "^fill_timing: FAIL" $(LOGS)/fill_timing_selftest.log; \
	echo "fill-timing-selftest: PASSED, the raised bar failed"

# Power by cell group and the clock tree, from the sign-off reports
# Both read the power table and the parasitics that the last sign-off run
# wrote, and fail when one is missing.
POWER_DIR := $(BUILD)/power
CLOCK_TREE_DIR := $(BUILD)/clock_tree
.PHONY: power-groups power-groups-selftest clock-tree clock-tree-selftest
power-groups:
	@mkdir -p $(POWER_DIR) $(LOGS)
	python3 scripts/power_groups.py $(SIGNOFF_OUT)/power/instances.tsv --tsv $(POWER_DIR)/groups.tsv \
	    --rst $(POWER_DIR)/groups.rst 2>&1 | tee $(LOGS)/power_groups.log

power-groups-selftest:
	scripts/power_groups_selftest.sh $(POWER_DIR)/selftest

clock-tree: $(RESULTS)/$(DESIGN).def
	@mkdir -p $(CLOCK_TREE_DIR) $(LOGS)
	env CLOCK_DEF=$< CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics CLOCK_OUT=$(CLOCK_TREE_DIR) \
	    $(OPEN_ROAD) -exit -no_init scripts/clock_tree.tcl 2>&1 | tee $(LOGS)/clock_tree.log
	python3 scripts/clock_tree_power.py $(CLOCK_TREE_DIR)/tree_typ.tsv --power $(SIGNOFF_OUT)/power/instances.tsv \
	    2>&1 | tee $(LOGS)/clock_tree_power.log

# The clock tree report must fail on a flop that the tree doesn't reach
clock-tree-selftest: $(RESULTS)/$(DESIGN).def
	@mkdir -p $(CLOCK_TREE_DIR)/selftest
	python3 tests/clock_tree/cut_clock_pin.py $< $(CLOCK_TREE_DIR)/selftest/cut.def
	if env CLOCK_DEF=$(CLOCK_TREE_DIR)/selftest/cut.def CLOCK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    CLOCK_OUT=$(CLOCK_TREE_DIR)/selftest CLOCK_CORNERS=slow $(OPEN_ROAD) -exit -no_init scripts/clock_tree.tcl \
	    > $(LOGS)/clock_tree_selftest.log 2>&1; then \
	  echo "clock-tree-selftest: FAILED, the cut clock pin passed"; exit 1; fi
	grep -m1 "not reached from clk" $(LOGS)/clock_tree_selftest.log
	@echo "clock-tree-selftest: PASSED, the cut clock pin failed the report"

# Spare cell pool of the placed and the routed layout
SPARE_DIR := $(BUILD)/spare_pool
SPARE_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
.PHONY: spare-pool spare-pool-selftest
spare-pool: $(RESULTS)/4_place.odb $(RESULTS)/$(DESIGN).def
	@mkdir -p $(SPARE_DIR) $(LOGS)
	status=0; \
	for layout in 4_place $(DESIGN); do \
	  python3 scripts/spare_pool.py $(RESULTS)/$$layout.def --lef $(SPARE_LEFS) --out $(SPARE_DIR)/$$layout.txt \
	    2>&1 | tee $(LOGS)/spare_pool_$$layout.log || status=1; \
	done; \
	exit $$status

spare-pool-selftest:
	@mkdir -p $(LOGS)
	tests/spare_pool/selftest.sh $(SPARE_DIR)/selftest 2>&1 | tee $(LOGS)/spare_pool_selftest.log

# The pool after the ECO: the same cells, and the used spares listed
.PHONY: spare-pool-eco
spare-pool-eco:
	@mkdir -p $(ECO_BUILD)/spare_pool $(ECO_BUILD)/logs
	python3 scripts/spare_pool.py $(ECO_BUILD)/results/$(DESIGN).def --eco $(BASE_BUILD)/results/$(DESIGN).def \
	    --lef $(SPARE_LEFS) --out $(ECO_BUILD)/spare_pool/$(DESIGN).txt 2>&1 | tee $(ECO_BUILD)/logs/spare_pool.log

# ECO stage self-test on the routed base
# A small test ECO (tests/eco_selftest) is made in metal on the block's
# spares, checked and proved, and a change that the stage can't make must
# stop it. It builds into eco_selftest and eco_refused in the block's folder.
.PHONY: eco-selftest
eco-selftest: $(RESULTS)/8_final.odb $(RESULTS)/$(DESIGN).def $(RESULTS)/$(DESIGN).v $(SYNTH_DIR)/$(DESIGN).v
	env MAKE='$(MAKE)' THREADS=$(THREADS) DESIGN=$(DESIGN) tests/eco_selftest/selftest.sh

# Picture of the spare pool, the spares in use and the ECO's rerouted nets
.PHONY: eco-picture
eco-picture:
	@mkdir -p $(ECO_BUILD)/images
	env ECO_DEF=$(ECO_BUILD)/results/$(DESIGN).def ECO_ASSIGNMENT=$(ECO_WORK)/assignment.json \
	    ECO_NETS=$(ECO_BUILD)/reports/spare_eco.nets ECO_LEFS="$(SPARE_LEFS)" ECO_PNG=$(ECO_BUILD)/images/$(ECO).png \
	    ECO_WIDTH=1600 $(STREAM) -zz -r scripts/eco_picture.py

# Scan flush through every chain of the routed netlist
.PHONY: scan-shift scan-shift-selftest
scan-shift: $(RESULTS)/$(DESIGN).v
	@mkdir -p $(LOGS)
	python3 scripts/scan_shift.py $(RESULTS)/$(DESIGN).v --top $(DESIGN) --out $(BUILD)/scan_shift 2>&1 \
	    | tee $(LOGS)/scan_shift.log

# Show that the scan flush's count fails on an unused spare on a chain, an
# unchained flop and a used spare off the chains
scan-shift-selftest: $(RESULTS)/$(DESIGN).v
	tests/scan_shift/selftest.sh $(RESULTS)/$(DESIGN).v $(BUILD)/scan_shift_selftest

# Floorplan and scan targets of the routed layout
# An ECO's layout is checked against its base's floorplan.
.PHONY: floorplan-check floorplan-check-selftest
floorplan-check: $(RESULTS)/$(DESIGN).def
	@mkdir -p $(LOGS)
	python3 scripts/check_floorplan.py --floorplan $(BASE_BUILD)/results/1_floorplan.def --placed $< 2>&1 \
	    | tee $(LOGS)/check_floorplan.log

# The check must fail on an ECO layout with a used spare off the chains, and
# with an unused spare on one
floorplan-check-selftest:
	@mkdir -p $(ECO_BUILD)/logs
	tests/floorplan_check/selftest.sh $(BASE_BUILD)/results/1_floorplan.def $(ECO_BUILD)/results/$(DESIGN).def \
	    $(ECO_BUILD)/floorplan_selftest 2>&1 | tee $(ECO_BUILD)/logs/check_floorplan_selftest.log

# Folded RTL against release 1.2's ECO 1
# The hand-off netlist and the ECO's build folder come from a build of
# release 1.2 at its own commit, whose ECO records give the register map.
# make fold-handoff clones the repository at that commit under build/r12
# and builds ECO 1's routed layout there.
FOLD_COMMIT := f764bef
FOLD_ECO := build/r12/build/eco1
FOLD_NETLIST := $(FOLD_ECO)/flow/results/ppu.v
FOLD_GOLDEN := $(SYNTH_DIR)/$(DESIGN).v
FOLD_DIR := build/fold
.PHONY: fold-handoff fold-bench fold-map fold-equiv fold-equiv-selftest

fold-handoff:
	rm -rf build/r12
	mkdir -p build/r12/build
	git clone -q . build/r12/src
	git -C build/r12/src checkout -q $(FOLD_COMMIT)
	ln -s $(abspath build/r12/build) build/r12/src/build
	$(MAKE) -C build/r12/src eco1-layout 2>&1 | tail -n 5

# Run every bench run of the folded testbench on the hand-off netlist
fold-bench:
	@test -s $(FOLD_NETLIST) || { echo "fold-bench: no $(FOLD_NETLIST)"; exit 1; }
	@mkdir -p $(FOLD_DIR)
	tools/sim_bench.sh $(FOUR_STATE_SIM) $(FOLD_DIR)/bench sign-off $(FOLD_NETLIST) 2>&1 | tee $(FOLD_DIR)/bench.log

# Map each new register to the spare flop that carries it
fold-map: $(FOLD_GOLDEN)
	@mkdir -p $(FOLD_DIR)
	python3 scripts/fold_map.py map --eco $(FOLD_ECO) --golden $(FOLD_GOLDEN) --netlist $(FOLD_NETLIST) \
	    --out $(FOLD_DIR)/map.tsv

fold-equiv: fold-map
	tools/fold_equiv.sh $(FOLD_GOLDEN) $(FOLD_NETLIST) $(FOLD_DIR)/map.tsv $(FOLD_DIR)/equiv 2>&1 \
	    | tee $(FOLD_DIR)/equiv.log

# The proof must fail on a copy whose slot 0 set bits trade places
fold-equiv-selftest: fold-map
	tools/fold_equiv_selftest.sh $(FOLD_GOLDEN) $(FOLD_NETLIST) $(FOLD_DIR)/map.tsv tests/fold/swapped_set_bits.txt \
	    $(FOLD_DIR)/selftest 2>&1 | tee $(FOLD_DIR)/selftest.log

# Pending row matcher self-test
.PHONY: pending-match-selftest
pending-match-selftest:
	tests/pending_match/selftest.sh build/pending_match

# Small layout picture for the README, scaled from the routed picture
picture: $(IMAGES)/6_route.png
	convert $< -resize 800x -colors 256 doc/images/$(DESIGN)_layout.png

# The kit's density rules on the filled GDS, outside sign-off
# TopMetal2's minimum fails by design, since the chip owns that layer.
.PHONY: density
density: $(RESULTS)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_density.toml -D synth=$(SYNTH_DIR)/$(DESIGN).v -D layout=$(RESULTS) \
	    --only drc --out build/signoff/$(DESIGN)_density

# The kit's extra DRC rules on the filled GDS, outside sign-off (about an hour)
.PHONY: extra-drc
extra-drc: $(RESULTS)/$(DESIGN).gds
	signoff run signoff/$(DESIGN)_extra.toml -D synth=$(SYNTH_DIR)/$(DESIGN).v -D layout=$(RESULTS) \
	    --only drc --out build/signoff/$(DESIGN)_extra

# Sign-off from a clean build
# Both blocks and their ECO 2 layouts are built and signed off, and every
# project check runs on each, also after one fails; the last lines name what
# failed and what did not run. SIGNOFF_FLAGS=--record renews runs/signoff.csv
# after a change that moves the main figures.
SIGNOFF_OUT := build/signoff/$(DESIGN)
SIGNOFF_FLAGS :=
signoff:
	rm -rf build/flow build/ppu_l4 build/eco2 build/signoff/ppu build/signoff/ppu_l4 build/signoff/ppu_eco2 \
	    build/signoff/ppu_l4_eco2 build/signoff_steps
	env SIGNOFF_FLAGS='$(SIGNOFF_FLAGS)' scripts/signoff_steps.sh

# Checks of the routed layout that CI holds it to
# The base is checked after its routed fixes, an ECO's layout as the ECO
# stage wrote it.
.PHONY: route-check clock-check
CHECK_STAGE := $(if $(filter $(ECO_BUILD),$(BUILD)),8_final,7_eco)
route-check:
	$(call run_check,$(CHECK_STAGE))

# Clock tree and capture skew on the sign-off parasitics
clock-check: $(RESULTS)/$(DESIGN).def
	$(call run_clock_check,$(RESULTS)/$(DESIGN).def,$(SIGNOFF_OUT)/parasitics)

# Timing model check
# The Liberty view and the routed netlist with the SPEF of the same corner
# are timed in one small top of port registers, a session each, and every
# port path's setup and hold slack must agree within the tolerance.
MODEL_DIR := $(BLOCK_DIR)/models
MODEL_VIEWS := $(VIEWS)
MODEL_LEF = $(MODEL_VIEWS)/$(DESIGN).lef
MODEL_NETLIST = $(MODEL_VIEWS)/$(DESIGN).v
MODEL_LIB_slow = $(MODEL_VIEWS)/$(DESIGN)_slow.lib
MODEL_LIB_fast = $(MODEL_VIEWS)/$(DESIGN)_fast.lib
MODEL_SPEF_slow = $(MODEL_VIEWS)/$(DESIGN)_slow.spef
MODEL_SPEF_fast = $(MODEL_VIEWS)/$(DESIGN)_fast.spef
MODEL_TOLERANCE_PS := 10
MODEL_THREADS := 4
MODEL_SELFTEST := $(MODEL_DIR)/selftest
.PHONY: check-models check-models-selftest

# Time one top at a corner into a slack table, with the view's files
time_model_top = env MODEL_CORNER=$(1) MODEL_TOP=$(MODEL_DIR)/top_$(1).v MODEL_OUT=$(MODEL_DIR)/$(2).slack \
    MODEL_THREADS=$(MODEL_THREADS) MODEL_CELL=$(DESIGN) $(3) $(OPEN_ROAD) -no_init -no_splash -exit scripts/check_models.tcl 2>&1 \
    | tee $(MODEL_DIR)/$(2).log | grep '^check_models:'
compare_models = python3 scripts/compare_models.py --tolerance-ps $(MODEL_TOLERANCE_PS) $(1)

define check_model_corner
	python3 scripts/model_top.py $(MODEL_LIB_$(1)) --cell $(DESIGN) --netlist $(MODEL_NETLIST) --out $(MODEL_DIR)/top_$(1).v \
	    --block-spef $(MODEL_SPEF_$(1)) --top-spef $(MODEL_DIR)/top_$(1).spef
	$(call time_model_top,$(1),$(1)_model,MODEL_LIB=$(MODEL_LIB_$(1)) MODEL_LEF=$(MODEL_LEF))
	$(call time_model_top,$(1),$(1)_flat,MODEL_NETLIST=$(MODEL_NETLIST) MODEL_SPEF=$(MODEL_DIR)/top_$(1).spef)
endef

# Build the views first unless other view files are given
check-models: $(if $(filter $(VIEWS),$(MODEL_VIEWS)),views)
	@mkdir -p $(MODEL_DIR)
	rm -f $(MODEL_DIR)/*.slack $(MODEL_DIR)/compare.txt
	$(call check_model_corner,slow)
	$(call check_model_corner,fast)
	$(call compare_models,--out $(MODEL_DIR)/compare.txt \
	    --corner slow $(MODEL_DIR)/slow_model.slack $(MODEL_DIR)/slow_flat.slack \
	    --corner fast $(MODEL_DIR)/fast_model.slack $(MODEL_DIR)/fast_flat.slack)

# Each bad input must fail the comparison and show why
# The bad models are timed against the flat tables of the last check-models.
expect_model_failure = if $(call compare_models,$(2)) > $(MODEL_SELFTEST)/$(1).txt; then \
	  echo "check-models-selftest: FAILED, $(1) passed the comparison"; exit 1; fi; \
	grep -Eq -- '$(strip $(3))' $(MODEL_SELFTEST)/$(1).txt || { \
	  echo "check-models-selftest: FAILED, $(1) failed without the line '$(strip $(3))'"; exit 1; }; \
	echo "check-models-selftest: $(1) failed as it must:" "$$(grep -Em1 -- '$(strip $(3))' $(MODEL_SELFTEST)/$(1).txt)"

check-models-selftest:
	@for file in top_slow.v top_fast.v slow_flat.slack fast_flat.slack; do \
	  test -s $(MODEL_DIR)/$$file || { echo "check-models-selftest: FAILED, no $(MODEL_DIR)/$$file, run make check-models first"; exit 1; }; \
	done
	@mkdir -p $(MODEL_SELFTEST)
	@echo "check-models-selftest: the slow view with the setup arcs of s_axis_tvalid 50 ps longer"
	python3 tests/models_check/shift_arc.py $(MODEL_LIB_slow) --pin s_axis_tvalid --timing-type setup_rising \
	    --shift-ns 0.050 --out $(MODEL_SELFTEST)/shifted_slow.lib
	$(call time_model_top,slow,selftest/shifted_slow,MODEL_LIB=$(MODEL_SELFTEST)/shifted_slow.lib MODEL_LEF=$(MODEL_LEF))
	$(call expect_model_failure,shifted_arc,--corner slow $(MODEL_SELFTEST)/shifted_slow.slack $(MODEL_DIR)/slow_flat.slack,\
	    slow setup: s_axis_tvalid .*difference -(4[5-9]|5[0-5])\.)
	@echo "check-models-selftest: the slow view timed as the fast one"
	$(call time_model_top,fast,selftest/slow_as_fast,MODEL_LIB=$(MODEL_LIB_slow) MODEL_LEF=$(MODEL_LEF))
	$(call expect_model_failure,slow_as_fast,--corner fast $(MODEL_SELFTEST)/slow_as_fast.slack $(MODEL_DIR)/fast_flat.slack,\
	    compare_models: FAIL)
	@echo "check-models-selftest: a model top that lost a setup arc"
	$(call expect_model_failure,untimed_arc,--corner slow tests/models_check/untimed_model.slack tests/models_check/untimed_flat.slack,\
	    s_axis_tvalid has a path in the flat top only)
	@echo "check-models-selftest: a slack table that is missing"
	$(call expect_model_failure,missing_table,--corner slow $(MODEL_SELFTEST)/absent.slack tests/models_check/untimed_flat.slack,\
	    can.t read)
	@echo "check-models-selftest: PASSED, every bad input failed"

# Base, then the ECO on it
.PHONY: eco-gds eco-views eco-layout
eco-gds: $(RESULTS)/$(DESIGN).gds $(RESULTS)/8_final.odb $(SYNTH_DIR)/$(DESIGN).v $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) $(ECO_BUILD)/results/$(DESIGN).gds

eco-views: eco-gds
	$(MAKE) BUILD=$(ECO_BUILD) views

# The ECO's routed layout alone, without its GDS
eco-layout: $(RESULTS)/8_final.odb $(RESULTS)/$(DESIGN).def $(SYNTH_DIR)/$(DESIGN).v $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) $(ECO_BUILD)/results/$(DESIGN).def

# Patched RTL against the ECO's synthesized netlist
# The routed layout is the base's synthesis with spares rewired, which the
# hints of the ECO's own synthesis don't follow, so sign-off's equivalence
# check holds the layout to that netlist, and this proof the netlist to the
# RTL.
.PHONY: eco-equiv
eco-equiv: $(ECO_SRC)/design.json
	$(MAKE) BUILD=$(ECO_BUILD) $(ECO_BUILD)/synth/$(DESIGN).v
	env EQUIV_TOP=$(DESIGN) tools/equiv.sh $(ECO_BUILD)/synth/$(DESIGN).v $(ECO_BUILD)/synth/stages $(ECO_BUILD)/equiv \
	    $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design_root.json"))["files"]))' 2>/dev/null) \
	    2>&1 | tee $(ECO_DIR)/equiv.log

clean-flow:
	rm -rf $(BUILD)

FORCE:
