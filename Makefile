# Purlin-PPU build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN := ppu
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
RESULTS := $(BUILD)/results
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
IMAGES := $(BUILD)/images
VIEWS := $(BUILD)/views

# Sources from the design description
json_list = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))$(1)))')
RTL_FILES := $(call json_list,["files"])
RTL_INCLUDES := $(call json_list,["inc"])
FLOW_SCRIPTS := flow/util.tcl
SDC_FILES := constraints/func.sdc constraints/shift.sdc

export FLOW_BUILD := $(abspath $(BUILD))
export FLOW_NETLIST := $(abspath $(SYNTH_DIR)/$(DESIGN).v)

include tools/flow.mk
include tools/sim.mk

.PHONY: synth floorplan place cts route eco gds views images equiv signoff ci-flow clean-flow

synth: $(SYNTH_DIR)/$(DESIGN).v
floorplan: $(RESULTS)/3_pdn.odb
place: $(RESULTS)/4_place.odb
cts: $(RESULTS)/5_cts.odb
route: $(RESULTS)/6_route.odb
eco: $(RESULTS)/7_eco.odb
gds: $(RESULTS)/$(DESIGN).gds
views: $(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib \
    $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN).v $(VIEWS)/$(DESIGN).spef $(VIEWS)/$(DESIGN).sdc
images: $(IMAGES)/4_place.png $(IMAGES)/6_route.png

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
	  done; echo '$(3)' | sha256sum | sed 's|-|options|'; } > $@.new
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
$(STAMPS)/place.sum: $(RESULTS)/3_pdn.odb flow/place.tcl flow/scan_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS) $(SDC_FILES),Placement Routing)
$(STAMPS)/cts.sum: $(RESULTS)/4_place.odb flow/cts.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Clock_tree)
$(STAMPS)/route.sum: $(RESULTS)/5_cts.odb flow/route.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Routing)
$(STAMPS)/eco.sum: $(RESULTS)/6_route.odb flow/eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Placement Routing Routed_fixes)
$(STAMPS)/final.sum: $(RESULTS)/7_eco.odb flow/final.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^) $(FLOW_SCRIPTS),Routing)
$(STAMPS)/gds.sum: $(RESULTS)/$(DESIGN).def flow/gds.py FORCE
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
$(RESULTS)/8_final.odb $(RESULTS)/$(DESIGN).def $(RESULTS)/$(DESIGN).v $(RESULTS)/$(DESIGN).spef \
    $(RESULTS)/$(DESIGN).sdc &: $(STAMPS)/final.sum
	$(call run_layout,final)

# Stream out
$(RESULTS)/$(DESIGN).gds: $(STAMPS)/gds.sum
	$(run_gds)

# Hand-off views, one timing corner a session
$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_slow.lib &: $(STAMPS)/views.sum
	@mkdir -p $(VIEWS)
	$(call run_view,slow)
$(VIEWS)/$(DESIGN)_fast.lib: $(STAMPS)/views.sum $(VIEWS)/$(DESIGN).lef
	$(call run_view,fast)
$(VIEWS)/$(DESIGN).gds: $(RESULTS)/$(DESIGN).gds
	@mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/$(DESIGN).%: $(RESULTS)/$(DESIGN).%
	@mkdir -p $(VIEWS)
	cp $< $@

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
antenna-strict: $(RESULTS)/$(DESIGN).gds
	env KLAYOUT=$(STREAM) ANTENNA_THREADS=$(THREADS) scripts/antenna_strict.sh $< $(DESIGN) $(BUILD)/antenna

# Show that the check fails on an unprotected input and passes once a diode guards it
antenna-strict-selftest:
	env SELFTEST_DIR=$(BUILD)/antenna_selftest $(STREAM) -zz -r scripts/antenna_selftest.py
	! env KLAYOUT=$(STREAM) ANTENNA_THREADS=1 scripts/antenna_strict.sh $(BUILD)/antenna_selftest/unprotected.gds \
	    antenna_test $(BUILD)/antenna_selftest/unprotected
	env KLAYOUT=$(STREAM) ANTENNA_THREADS=1 scripts/antenna_strict.sh $(BUILD)/antenna_selftest/protected.gds \
	    antenna_test $(BUILD)/antenna_selftest/protected
	@echo "antenna-strict-selftest: passed"

# Sign-off from a clean build
# Every check runs, also after one fails, and the target fails at the end.
SIGNOFF_OUT := build/signoff/$(DESIGN)
signoff:
	rm -rf $(BUILD) $(SIGNOFF_OUT)
	$(MAKE) views images
	status=0; \
	$(call run_check,7_eco) || status=1; \
	signoff run signoff/$(DESIGN).toml -D synth=$(SYNTH_DIR)/$(DESIGN).v -D layout=$(RESULTS) \
	    --out $(SIGNOFF_OUT) || status=1; \
	python3 scripts/check_floorplan.py --floorplan $(RESULTS)/1_floorplan.def \
	    --placed $(RESULTS)/$(DESIGN).def || status=1; \
	python3 scripts/check_tm2.py $(RESULTS)/$(DESIGN).gds || status=1; \
	$(call run_clock_check,$(RESULTS)/$(DESIGN).def,$(SIGNOFF_OUT)/parasitics) || status=1; \
	python3 scripts/scan_shift.py $(RESULTS)/$(DESIGN).v --out $(BUILD)/scan_shift || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) xcheck-netlist NETLIST=$(RESULTS)/$(DESIGN).v || status=1; \
	echo "signoff: project checks $$([ $$status = 0 ] && echo passed || echo FAILED)"; \
	exit $$status

clean-flow:
	rm -rf $(BUILD)

FORCE:
