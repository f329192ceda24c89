# functional ECOs on the routed database
# Each revision is synthesized from its patched copy (make eco1-src, eco2-src),
# and its edit is derived from that netlist and the start database's own.
# The near-wire update starts from the base, the chi-square flag from the
# near-wire update.
ECO_BUILD ?= build/eco
ECO1_PATCHES ?= eco/eco1.patch
ECO2_PATCHES ?= eco/eco1.patch eco/eco2.patch
ECO_RESULTS = $(FLOW_BUILD)/results/sky130hd/trf
ECO_REPORTS = $(FLOW_BUILD)/reports/sky130hd/trf
ECO_LIBERTY = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
    $(FLOW_BUILD)/views/$(FLOW_SRAM).lib
# The held route's last passes grow long while a few markers stay (trial
# eco2i: 1 marker from its 39th pass on, 11 minutes a pass); the antenna
# session frees the nets at the markers and routes again.
ECO_ROUTE_ITERATIONS ?= 24
ECO_ANTENNA_ROUNDS ?= 1
# cleanup passes after the antenna session while markers remain
ECO_CLEANUP_PASSES ?= 3
ECO_COPY_FILES = python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))'

.PHONY: eco1 eco2
eco1: $(ECO_RESULTS)/eco1/6_final.gds
eco2: $(ECO_RESULTS)/eco2/6_final.gds

# stage, start variant, patches
define ECO_STAGE
# Synthesis keeps the signals that the patches declare as nets, so that the
# edit can take the new logic from them.
$(ECO_RESULTS)/$1/1_2_yosys.v: $3 eco/eco.mk scripts/eco_keep.py $(FLOW_BUILD)/stamps/synth.vars | flow-views
	$(MAKE) --no-print-directory $1-src ECO_BUILD=$(ECO_BUILD)
	files="$$$$($(ECO_COPY_FILES) $(ECO_BUILD)/$1/design.json)" && \
	$(FLOW_ORFS) FLOW_VARIANT=$1 TRF_RTL_FILES="$$$$files" clean_synth && \
	$(FLOW_ORFS) FLOW_VARIANT=$1 TRF_RTL_FILES="$$$$files" do-yosys-canonicalize && \
	python3 scripts/eco_keep.py $(ECO_RESULTS)/$1/1_1_yosys_canonicalize.rtlil $3 && \
	$(FLOW_ORFS) FLOW_VARIANT=$1 TRF_RTL_FILES="$$$$files" do-yosys
	test -s $$@

$(ECO_RESULTS)/$1/5_5_patched.v: $(ECO_RESULTS)/$1/1_2_yosys.v scripts/eco_netlist.tcl
	$(FLOW_ORFS) FLOW_VARIANT=$1 run RUN_SCRIPT=scripts/eco_netlist.tcl RUN_LOG_NAME_STEM=5_5_netlist \
	    TRF_ECO_SYNTH=$$(abspath $$<) TRF_ECO_FLAT=$$(abspath $$@)
	test -s $$@

$(ECO_RESULTS)/$1/5_5_edits.tcl: $(ECO_RESULTS)/$1/5_5_patched.v $(ECO_RESULTS)/$2/6_final.gds scripts/eco_patch.py
	python3 scripts/eco_patch.py --label $1 --start $(ECO_RESULTS)/$2/6_final.v --patched $$< \
	    --liberty $(ECO_LIBERTY) --edits $$@ > $(ECO_RESULTS)/$1/5_5_edits.log
	cat $(ECO_RESULTS)/$1/5_5_edits.log

# sessions, each with its database: edit, place and route; then the
# antenna round and filler; then the cleanup passes
$(ECO_RESULTS)/$1/5_5_$1_routed.odb: $(ECO_RESULTS)/$1/5_5_edits.tcl flow/$1.tcl flow/eco_open.tcl flow/eco_stage.tcl scripts/eco_edit.tcl constraints/func.sdc
	rm -f $$@
	$(FLOW_ORFS) FLOW_VARIANT=$1 run RUN_SCRIPT=flow/$1.tcl RUN_LOG_NAME_STEM=5_5_$1 TRF_ECO_STEP=route \
	    TRF_ECO_ODB=../$2/6_final.odb TRF_ECO_SDC=../$2/6_final.sdc TRF_ECO_CONSTRAINTS=constraints/func.sdc \
	    TRF_ECO_EDITS=$$(abspath $$<) TRF_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	    TRF_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS)
	test -s $$@

$(ECO_RESULTS)/$1/5_5_$1_antenna.odb: $(ECO_RESULTS)/$1/5_5_$1_routed.odb $(ECO_RESULTS)/$1/5_5_edits.tcl flow/$1.tcl flow/eco_open.tcl flow/eco_antenna.tcl scripts/eco_edit.tcl scripts/eco_reroute.tcl scripts/eco_session.sh flow/antenna_diodes.tcl flow/place_refresh.tcl constraints/func.sdc
	rm -f $$@ $(ECO_REPORTS)/$1/5_5_$1_antenna_refused.txt
	scripts/eco_session.sh $(FLOW_BUILD)/logs/sky130hd/trf/$1/5_5_$1_antenna.log $(ECO_REPORTS)/$1/5_5_$1_antenna_refused.txt \
	  $(FLOW_ORFS) FLOW_VARIANT=$1 run RUN_SCRIPT=flow/$1.tcl RUN_LOG_NAME_STEM=5_5_$1_antenna TRF_ECO_STEP=antenna \
	    TRF_ECO_ODB=../$2/6_final.odb TRF_ECO_SDC=../$2/6_final.sdc TRF_ECO_CONSTRAINTS=constraints/func.sdc \
	    TRF_ECO_EDITS=$$(abspath $(ECO_RESULTS)/$1/5_5_edits.tcl) TRF_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) \
	    TRF_ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) TRF_ECO_REFUSED=$(ECO_REPORTS)/$1/5_5_$1_antenna_refused.txt
	test -s $$@

# Cleanup passes (flow/eco_cleanup.tcl), each in a session of its own, while
# the last route's report holds markers, up to ECO_CLEANUP_PASSES; the last
# database is 5_route.odb. A missing report stops the stage.
$(ECO_RESULTS)/$1/5_route.odb: $(ECO_RESULTS)/$1/5_5_$1_antenna.odb flow/$1.tcl flow/eco_open.tcl flow/eco_cleanup.tcl scripts/eco_edit.tcl scripts/eco_reroute.tcl scripts/eco_session.sh constraints/func.sdc
	rm -f $$@ $(ECO_RESULTS)/$1/5_5_$1_cleanup*.odb $(ECO_REPORTS)/$1/5_5_$1_cleanup*
	database=5_5_$1_antenna.odb; report=$(ECO_REPORTS)/$1/5_5_$1_antenna_drc.rpt; \
	for pass in $$$$(seq 1 $(ECO_CLEANUP_PASSES)); do \
	  test -f $$$$report || { echo "$1 cleanup: no route report $$$$report"; exit 1; }; \
	  markers=$$$$(grep -c '^violation type:' $$$$report || true); \
	  echo "$1 cleanup: $$$$markers markers in $$$$report"; \
	  test "$$$$markers" -gt 0 || break; \
	  scripts/eco_session.sh $(FLOW_BUILD)/logs/sky130hd/trf/$1/5_5_$1_cleanup$$$$pass.log $(ECO_REPORTS)/$1/5_5_$1_cleanup$$$${pass}_refused.txt \
	    $(FLOW_ORFS) FLOW_VARIANT=$1 run RUN_SCRIPT=flow/$1.tcl RUN_LOG_NAME_STEM=5_5_$1_cleanup$$$$pass TRF_ECO_STEP=cleanup \
	      TRF_ECO_ODB=../$2/6_final.odb TRF_ECO_SDC=../$2/6_final.sdc TRF_ECO_CONSTRAINTS=constraints/func.sdc \
	      TRF_ECO_CLEAN_IN=$$$$database TRF_ECO_CLEAN_MARKERS=$$$$report TRF_ECO_CLEAN_PASS=$$$$pass \
	      TRF_ECO_ROUTE_ITERATIONS=$(ECO_ROUTE_ITERATIONS) TRF_ECO_REFUSED=$(ECO_REPORTS)/$1/5_5_$1_cleanup$$$${pass}_refused.txt || exit 1; \
	  database=5_5_$1_cleanup$$$$pass.odb; report=$(ECO_REPORTS)/$1/5_5_$1_cleanup$$$${pass}_drc.rpt; \
	  test -s $(ECO_RESULTS)/$1/$$$$database || exit 1; \
	done; \
	test -f $$$$report && echo "$1 cleanup: $$$$(grep -c '^violation type:' $$$$report || true) markers left in $$$$report"; \
	cp $(ECO_RESULTS)/$1/$$$$database $$@
	test -s $$@

$(ECO_RESULTS)/$1/6_final.gds: $(ECO_RESULTS)/$1/5_route.odb $(FLOW_BUILD)/stamps/final.vars
	$(FLOW_ORFS) FLOW_VARIANT=$1 do-finish
	$(FLOW_ORFS) FLOW_VARIANT=$1 do-gds
	test -s $$@
endef

$(eval $(call ECO_STAGE,eco1,base,$(ECO1_PATCHES)))
$(eval $(call ECO_STAGE,eco2,eco1,$(ECO2_PATCHES)))
