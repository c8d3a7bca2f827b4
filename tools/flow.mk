# Tool commands of the implementation flow

SYNTHESIS := gatesyn
LAYOUT := laypnr
OPEN_ROAD := openroad
STREAM := klayout

THREADS := 8

# Synthesis inputs
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
SYNTH_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
    $(foreach master,$(SRAM_MASTERS),$(SRAM_DIR)/lef/$(master).lef)
SYNTH_DONT_USE := sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* \
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_sdfbbp_1 sg13g2_antennanp
SYNTH_EFFORT := medium
SYNTH_SETTINGS := $(SYNTH_LIBS) $(SYNTH_LEFS) $(SYNTH_DONT_USE) $(SYNTH_EFFORT) $(RTL_INCLUDES)

define run_synthesis
	@test -n "$(RTL_FILES)" || { echo "synth: design.json lists no RTL files"; exit 1; }
	@mkdir -p $(SYNTH_DIR) $(LOGS)
	env SYNTH_TOP=$(DESIGN) SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_THREADS=$(THREADS) \
	    SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_TECH_LEF=$(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	    SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	    SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_FILES="$(RTL_FILES)" \
	    SYNTH_SDC=constraints/func.sdc SYNTH_SDC_DIR=/opt/signoff \
	    SYNTH_CLOCK_GATE=sg13g2_slgcp_1 SYNTH_RESET=rst_n SYNTH_EFFORT=$(SYNTH_EFFORT) \
	    $(SYNTHESIS) tools/synth.tcl 2>&1 | tee $(LOGS)/synth.log
endef

# Layout stages, each in a session of its own
# laypnr times two inputs of one gate that carry one signal as switching
# together, and OpenSTA, the sign-off timer, does not. Every layout session
# times each input alone, so that repair, the views and sign-off agree.
FLOW_TIMER := set_joint_inputs 0

define run_layout
	@mkdir -p $(LOGS)
	env FLOW_TIMER='$(FLOW_TIMER)' $(LAYOUT) -exit flow/$(1).tcl 2>&1 | tee $(LOGS)/$(1).log
endef

# View sessions, one corner or mode each
run_view = mkdir -p $(LOGS) $(VIEWS) && env VIEW_DIR=$(abspath $(VIEWS)) VIEW_THREADS=$(THREADS) \
    FLOW_TIMER='$(FLOW_TIMER)' $(2) $(LAYOUT) -exit $(1) 2>&1 | tee $(LOGS)/$(3).log

# Pictures and the stream merge come from the open tools
define run_image
	@mkdir -p $(IMAGES) $(LOGS)
	env QT_QPA_PLATFORM=offscreen IMAGE_DEF=$(RESULTS)/$(1).def IMAGE_PNG=$@ IMAGE_WIDTH=2400 \
	    IMAGE_POWER=0 IMAGE_SIGNALS=$(if $(findstring route,$(1)),1,0) \
	    $(OPEN_ROAD) -no_init -exit flow/image.tcl 2>&1 | tee $(LOGS)/image_$(1).log
endef

define run_gds
	@mkdir -p $(LOGS)
	rm -f $(RESULTS)/$(DESIGN)_nofill.gds
	env GDS_TOP=$(DESIGN) GDS_DEF=$(RESULTS)/$(DESIGN).def GDS_OUT=$(RESULTS)/$(DESIGN)_nofill.gds \
	    $(STREAM) -zz -r flow/gds.py 2>&1 | tee $(LOGS)/gds.log
	env FILL_IN=$(RESULTS)/$(DESIGN)_nofill.gds FILL_OUT=$@ FILL_TOP=$(DESIGN) FILL_THREADS=4 \
	    $(STREAM) -zz -r flow/fill.py 2>&1 | tee $(LOGS)/fill.log
endef

# Checks that CI holds the routed layout to
run_check = mkdir -p $(LOGS) && env CHECK_STAGE=$(1) FLOW_TIMER='$(FLOW_TIMER)' $(LAYOUT) -exit flow/check.tcl 2>&1 | tee $(LOGS)/check_$(1).log

# Clock tree and capture skew on the sign-off parasitics, one corner a session
run_clock_check = env CLOCK_DEF=$(1) CLOCK_SPEF_DIR=$(2) CLOCK_OUT=$(BUILD)/clock \
    $(OPEN_ROAD) -exit -no_init scripts/check_clock.tcl 2>&1 | tee $(LOGS)/check_clock.log

# Equivalence of the final netlist with the RTL
define run_equivalence
	@mkdir -p $(LOGS)
	env EQUIV_TOP=$(DESIGN) tools/equiv.sh $(RESULTS)/$(DESIGN).v $(SYNTH_DIR)/stages $(BUILD)/equiv $(RTL_FILES) 2>&1 | tee $(LOGS)/equiv.log
endef

# Mapping of an ECO cone onto the spare cell types of flow/settings.tcl
SPARE_LOGIC = $(shell sed -n '/^set spare_cluster {/,/^}/p' flow/settings.tcl | grep -o 'sg13g2_[a-z0-9_]*' \
    | grep -v -e $(CLOCK_GATE_CELL) -e sdfrbp -e antennanp)
CLOCK_GATE_CELL := sg13g2_slgcp_1
run_eco_map = mkdir -p $(LOGS) && tools/eco_map.sh $(1) $(2) $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(SPARE_LOGIC) 2>&1 | tee $(LOGS)/spare_eco_map.log
