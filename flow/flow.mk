FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= build/flow
NUM_CORES ?= 8
FLOW_RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
FLOW_RESULTS = $(FLOW_BUILD)/results/sky130hd/trf/base
PLACED_ODB = $(FLOW_RESULTS)/3_place.odb
FLOW_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
    WORK_HOME=$(FLOW_BUILD) TRF_RTL_FILES="$(FLOW_RTL_FILES)"

# Settings that each stage reads. A stage is rebuilt when one of them, one of
# its scripts or its input changes.
FLOW_VARS_synth = VERILOG_FILES SDC_FILE LIB_FILES DONT_USE_CELLS SYNTH_HDL_FRONTEND \
    SYNTH_HIERARCHICAL SYNTH_ARGS ADDER_MAP_FILE ABC_AREA ABC_CLOCK_PERIOD_IN_PS
FLOW_VARS_floorplan = DIE_AREA CORE_AREA CORNERS SLOW_LIB_FILES FAST_LIB_FILES \
    TRF_STRIP TRF_CHANNEL TRF_MACRO_HALO TRF_MACRO_GRID TRF_ECO_ROOM TRF_ECO_ROOM_DENSITY TRF_MET4_STRAP TRF_CHIP_MET5 \
    MIN_ROUTING_LAYER MAX_ROUTING_LAYER
FLOW_VARS_place = PLACE_DENSITY GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN SLEW_MARGIN CAP_MARGIN
FLOW_VARS_cts = SKIP_CTS_REPAIR_TIMING HOLD_SLACK_MARGIN CTS_ARGS TRF_CLOCK_WINDOW TRF_SRAM_CLOCK_DISTANCE TRF_LINK_CLOCK_REACH
FLOW_VARS_route = MIN_ROUTING_LAYER MAX_ROUTING_LAYER TRF_ROUTE_RESERVE TRF_ROUTE_REPAIR TRF_ROUTE_ANTENNA_ROUNDS USE_FILL GLOBAL_ROUTE_ARGS MAX_REPAIR_ANTENNAS_ITER_DRT \
    SKIP_ANTENNA_REPAIR_POST_DRT TRF_DRT_ANTENNA_ROUNDS TRF_DRT_ANTENNA_DIODES TRF_ANTENNA_MARGIN \
    TRF_ANTENNA_MAX_DIODES TRF_ANTENNA_RADIUS \
    SKIP_INCREMENTAL_REPAIR MAX_REPAIR_ANTENNAS_ITER_GRT SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SLEW_MARGIN CAP_MARGIN
FLOW_VARS_final = USE_FILL FILL_CONFIG PWR_NETS_VOLTAGES GND_NETS_VOLTAGES KLAYOUT_TECH_FILE
FLOW_VARS_eco = TRF_ECO_REPAIRS TRF_ECO_SETUP_MARGIN TRF_ECO_HOLD_MARGIN TRF_ECO_CLOCK_LEAF_REACH TRF_DRT_ANTENNA_DIODES TRF_ANTENNA_MARGIN \
    TRF_ANTENNA_MAX_DIODES TRF_ANTENNA_RADIUS

FLOW_SCRIPTS_floorplan = flow/geometry.tcl flow/pins.tcl flow/macros.tcl flow/tapcell.tcl \
    flow/scan_swap.tcl flow/pdn.tcl flow/pdn_met5.tcl
FLOW_SCRIPTS_place = flow/global_place.tcl flow/scan_stitch.tcl flow/tie_split.tcl flow/tie_padding.tcl flow/detail_place.tcl flow/place_report.tcl flow/place_repair.tcl
FLOW_SCRIPTS_cts = flow/tie_padding.tcl flow/pre_cts.tcl flow/clock_balance.tcl flow/post_cts.tcl
FLOW_SCRIPTS_route = flow/pre_route.tcl flow/post_route.tcl flow/post_detail_route.tcl flow/antenna_diodes.tcl

FLOW_SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros


.PHONY: synth floorplan place cts routed route final outline flow-views check-floorplan check-floorplan-bad check-floorplan-final pictures handoff
synth: $(FLOW_RESULTS)/1_synth.odb
outline: $(FLOW_BUILD)/outline.mk
floorplan: $(FLOW_RESULTS)/2_floorplan.odb
place: $(FLOW_RESULTS)/3_place.odb
cts: $(FLOW_RESULTS)/4_cts.odb
routed: $(FLOW_RESULTS)/5_3_routed.odb
route: $(FLOW_RESULTS)/5_route.odb
final: $(FLOW_RESULTS)/6_final.gds
flow-views: $(FLOW_BUILD)/views/$(FLOW_SRAM).lef $(FLOW_BUILD)/views/$(FLOW_SRAM).lib $(FLOW_BUILD)/views/sky130hd.lyt \
    $(FLOW_BUILD)/views/fill.json

# SRAM run-time views
# The kit's Liberty limits the address and mask slew to 0.04 ns, which no
# cell meets at the slow corner. The copy drops those limits, so the SDC's
# limit holds there. The kit's LEF has no antenna figures, so the copy gives
# every input pin a gate area for the router's antenna repair.
$(FLOW_BUILD)/views/$(FLOW_SRAM).lib: $(FLOW_SRAM_KIT)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0.04 *;/d' $< > $@

$(FLOW_BUILD)/views/$(FLOW_SRAM).lef: $(FLOW_SRAM_KIT)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# The density fill lands in the DEF as FILLS on each metal, which the
# platform's layer map does not name, so the GDS merge dropped it. The copy
# maps it to the kit's fill datatype.
$(FLOW_BUILD)/views/sky130hd.lyt: $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	mkdir -p $(@D)
	sed "s|<layer-map>layer_map('areaid.analog|<layer-map>layer_map('met1.FILL : 36/28';'met2.FILL : 41/28';'met3.FILL : 34/28';'met4.FILL : 51/28';'met5.FILL : 59/28';'areaid.analog|" $< > $@
	grep -q "met4.FILL : 51/28" $@

# The chip's met5 grid runs over the block, so density fill stops at met4.
$(FLOW_BUILD)/views/fill.json: $(FLOW_HOME)/platforms/sky130hd/fill.json
	mkdir -p $(@D)
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); del rules["layers"]["met5"]; json.dump(rules, open(sys.argv[2], "w"), indent=2)' $< $@

$(FLOW_BUILD)/stamps/%.vars: FORCE
	@mkdir -p $(@D)
	@$(FLOW_ORFS) $(addprefix print-,$(FLOW_VARS_$*)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_BUILD)/stamps/floorplan.vars: $(FLOW_BUILD)/outline.mk

.PHONY: FORCE
FORCE:

$(FLOW_RESULTS)/1_synth.odb: $(FLOW_RTL_FILES) flow/flow.sdc constraints/func.sdc \
    $(FLOW_BUILD)/stamps/synth.vars | flow-views
	$(FLOW_ORFS) clean_synth
	$(FLOW_ORFS) synth

$(FLOW_BUILD)/outline.mk: $(FLOW_RESULTS)/1_synth.odb flow/outline.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=flow/outline.tcl RUN_LOG_NAME_STEM=outline

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb $(FLOW_SCRIPTS_floorplan) \
    $(FLOW_BUILD)/stamps/floorplan.vars
	$(FLOW_ORFS) do-floorplan

# Setup repair runs at placement too, so that the placed timing reads what
# the RTL leaves for the tree and routing stages.
$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_SCRIPTS_place) \
    $(FLOW_BUILD)/stamps/place.vars
	$(FLOW_ORFS) do-place
	$(FLOW_ORFS) do-3_6_place_repair_timing
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_SCRIPTS_cts) \
    $(FLOW_BUILD)/stamps/cts.vars
	$(FLOW_ORFS) do-cts

# The route stage ends with the routed database before the timing ECO.
FLOW_ROUTED = $(FLOW_RESULTS)/5_3_routed.odb
$(FLOW_ROUTED): $(FLOW_RESULTS)/4_cts.odb $(FLOW_SCRIPTS_route) \
    $(FLOW_BUILD)/stamps/route.vars
	$(FLOW_ORFS) do-route
	mv $(FLOW_RESULTS)/5_route.odb $@

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_BUILD)/stamps/final.vars
	$(FLOW_ORFS) do-finish
	$(FLOW_ORFS) do-gds

# timing ECO on the routed database, the last step before the final report
# Each corner is extracted with the kit's rules for its RC extreme, in a
# session that writes no database, because extraction drops the router's
# patches. The ECO repairs hold in the shift mode first, on that mode's
# constraints alone, then setup, slew, capacitance and hold in the func
# mode, and legalizes and routes the cells of both passes.
FLOW_RCX = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
FLOW_RCX_slow = max
FLOW_RCX_fast = min
FLOW_ECO_SPEF = $(FLOW_RESULTS)/5_0_slow.spef $(FLOW_RESULTS)/5_0_fast.spef
FLOW_ECO_ARGS = TRF_ECO_SPEF_SLOW=$(abspath $(FLOW_RESULTS)/5_0_slow.spef) \
    TRF_ECO_SPEF_FAST=$(abspath $(FLOW_RESULTS)/5_0_fast.spef) \
    TRF_ECO_CELLS=$(abspath $(FLOW_RESULTS)/5_4_shift_cells.txt)

$(FLOW_RESULTS)/5_0_%.spef: $(FLOW_ROUTED) flow/extract.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=flow/extract.tcl RUN_LOG_NAME_STEM=5_0_extract_$* \
	    TRF_EXTRACT_ODB=$(abspath $<) TRF_EXTRACT_RULES=$(FLOW_RCX).$(FLOW_RCX_$*).calibre \
	    TRF_EXTRACT_SPEF=$(abspath $@)
	test -s $@

$(FLOW_RESULTS)/5_4_shift.odb: $(FLOW_ROUTED) $(FLOW_ECO_SPEF) flow/eco_timing.tcl constraints/shift.sdc \
    $(FLOW_BUILD)/stamps/eco.vars
	rm -f $@
	$(FLOW_ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_shift \
	    TRF_ECO_PASS=shift-hold TRF_ECO_ODB=5_3_routed.odb TRF_ECO_CONSTRAINTS= \
	    TRF_ECO_SDC=$(shell realpath -m --relative-to=$(FLOW_RESULTS) constraints/shift.sdc) \
	    $(FLOW_ECO_ARGS) TRF_ECO_OUT_ODB=$(abspath $@)
	test -s $@

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_4_shift.odb $(FLOW_ECO_SPEF) flow/eco_timing.tcl \
    flow/antenna_diodes.tcl flow/pdn_channels.tcl flow/place_refresh.tcl constraints/func.sdc $(FLOW_BUILD)/stamps/eco.vars
	rm -f $@
	$(FLOW_ORFS) run RUN_SCRIPT=flow/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_timing \
	    TRF_ECO_PASS=func TRF_ECO_ODB=5_4_shift.odb TRF_ECO_SDC=5_route.sdc \
	    TRF_ECO_CONSTRAINTS=constraints/func.sdc $(FLOW_ECO_ARGS)
	test -s $@

# floorplan and scan targets on the placed design
# check-floorplan-bad passes only if the check rejects met5 as the top routing layer.
check-floorplan: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/outline.mk
	$(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    TRF_CHECK_ODB=$< TRF_CHECK_OUTLINE=$(FLOW_BUILD)/outline.json

check-floorplan-bad: $(FLOW_RESULTS)/3_place.odb $(FLOW_BUILD)/outline.mk
	! $(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_bad \
	    TRF_CHECK_ODB=$< TRF_CHECK_OUTLINE=$(FLOW_BUILD)/outline.json MAX_ROUTING_LAYER=met5

# the same targets on a final layout, for make signoff: the base's, or a
# later revision's with CHECK_VARIANT=eco1 or eco2
CHECK_VARIANT ?= base
CHECK_RESULTS = $(FLOW_BUILD)/results/sky130hd/trf/$(CHECK_VARIANT)
check-floorplan-final: $(CHECK_RESULTS)/6_final.gds $(FLOW_BUILD)/outline.mk
	$(FLOW_ORFS) run RUN_SCRIPT=scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final_$(CHECK_VARIANT) \
	    TRF_CHECK_ODB=$(CHECK_RESULTS)/6_final.odb TRF_CHECK_OUTLINE=$(FLOW_BUILD)/outline.json

include flow/handoff.mk

# layout and congestion pictures of the final database
PICTURE_DIR = $(FLOW_BUILD)/pictures/$(CHECK_VARIANT)
pictures: $(CHECK_RESULTS)/6_final.gds scripts/layout_pictures.tcl
	QT_QPA_PLATFORM=offscreen $(FLOW_ORFS) run RUN_SCRIPT=scripts/layout_pictures.tcl RUN_LOG_NAME_STEM=pictures_$(CHECK_VARIANT) \
	    TRF_PICTURE_ODB=$(abspath $(CHECK_RESULTS)/6_final.odb) TRF_PICTURE_DIR=$(abspath $(PICTURE_DIR))
	test -s $(PICTURE_DIR)/layout.png && test -s $(PICTURE_DIR)/congestion.png

# diagnostics
.PHONY: feed-points stage-slack route-detours stage-area parasitics-compare

# nets whose global route runs far beyond the shortest tree of their pins
DETOUR_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
route-detours: scripts/route_detours.tcl
	TRF_DETOUR_ODB=$(DETOUR_ODB) TRF_DETOUR_UM=200 TRF_DETOUR_REPORT=$(FLOW_BUILD)/route_detours.txt \
	    openroad -no_init -exit -log $(FLOW_BUILD)/route_detours.log scripts/route_detours.tcl
	head -11 $(FLOW_BUILD)/route_detours.txt

# wire capacitance by net span: placement and global-route estimates against
# extraction with the kit's nominal rules
COMPARE_STAGE ?= 5_route
parasitics-compare: scripts/parasitics_compare.tcl scripts/parasitics_bins.py
	mkdir -p $(FLOW_BUILD)/parasitics
	$(FLOW_ORFS) run RUN_SCRIPT=scripts/parasitics_compare.tcl RUN_LOG_NAME_STEM=parasitics_compare \
	    TRF_COMPARE_ODB=$(COMPARE_STAGE).odb TRF_COMPARE_SDC=$(COMPARE_STAGE).sdc \
	    TRF_COMPARE_RULES=$(FLOW_RCX).nom.calibre TRF_COMPARE_DIR=$(abspath $(FLOW_BUILD)/parasitics)
	python3 scripts/parasitics_bins.py $(FLOW_BUILD)/parasitics/caps.txt $(FLOW_BUILD)/parasitics/extracted.spef

# standard-cell area after each saved stage
AREA_STAGES ?= 1_synth 2_floorplan 3_3_place_gp 3_5_place_dp 3_place 4_cts 5_1_grt 5_route 6_final
stage-area: scripts/stage_area.tcl
	TRF_AREA_STAGES="$(foreach stage,$(AREA_STAGES),$(FLOW_RESULTS)/$(stage).odb)" \
	TRF_AREA_REPORT=$(FLOW_BUILD)/stage_area.txt \
	    openroad -no_init -exit -log $(FLOW_BUILD)/stage_area.log scripts/stage_area.tcl

stage-slack: $(FLOW_RESULTS)/3_place.odb scripts/stage_slack.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=scripts/stage_slack.tcl RUN_LOG_NAME_STEM=stage_slack

# supply feed points for the static IR drop run
feed-points: $(FLOW_RESULTS)/2_floorplan.odb scripts/feed_points.tcl
	$(FLOW_ORFS) run RUN_SCRIPT=scripts/feed_points.tcl RUN_LOG_NAME_STEM=feed_points \
	    TRF_FEED_ODB=$< TRF_FEED_TOML=signoff/trf.feeds.toml
include flow/eco_functional.mk
