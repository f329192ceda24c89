# hand-off views for chip integration
# HANDOFF_FLOW_BUILD names the flow's work folder whose final databases are
# handed off. Each revision's views go to HANDOFF_DIR/<variant>, and the
# logs and netlist counts to HANDOFF_DIR/work/<variant>.
HANDOFF_FLOW_BUILD ?= $(FLOW_BUILD)
HANDOFF_DIR ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_RESULTS = $(HANDOFF_FLOW_BUILD)/results/sky130hd/trf
HANDOFF_VARIANTS = base eco2
HANDOFF_CORNERS = slow typical fast
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit

HANDOFF_FILES = trf.gds trf.lef trf.v trf_pwr.v trf_func.sdc trf_shift.sdc \
    $(foreach corner,$(HANDOFF_CORNERS),trf_$(corner).lib trf_$(corner).spef)

# corners
# The SRAM has a typical view only, and the flow's run-time copy of it
# serves every corner.
HANDOFF_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
HANDOFF_SRAM_LIB = $(HANDOFF_FLOW_BUILD)/views/$(FLOW_SRAM).lib
HANDOFF_LIBERTY_slow = $(HANDOFF_CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(HANDOFF_SRAM_LIB)
HANDOFF_LIBERTY_typical = $(HANDOFF_CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(HANDOFF_SRAM_LIB)
HANDOFF_LIBERTY_fast = $(HANDOFF_CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(HANDOFF_SRAM_LIB)

# The kit's rules for the RC extremes, and its nominal rules for the typical
# corner. A kit without nominal rules falls back on the platform's own.
HANDOFF_RCX_slow = $(FLOW_RCX).max.calibre
HANDOFF_RCX_typical = $(or $(wildcard $(FLOW_RCX).nom.calibre),$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules)
HANDOFF_RCX_fast = $(FLOW_RCX).min.calibre

# A later revision without a final database is left out of make handoff.
# make handoff-eco2 still asks for it and fails.
HANDOFF_SKIPPED = $(foreach variant,$(filter-out base,$(HANDOFF_VARIANTS)), \
    $(if $(wildcard $(HANDOFF_RESULTS)/$(variant)/6_final.odb),,$(variant)))
HANDOFF_TARGETS = $(addprefix handoff-,$(HANDOFF_VARIANTS))

.PHONY: $(HANDOFF_TARGETS) handoff-pins

handoff: $(addprefix handoff-,$(filter-out $(HANDOFF_SKIPPED),$(HANDOFF_VARIANTS)))
	@$(foreach variant,$(HANDOFF_SKIPPED),echo "handoff: $(variant) skipped, no final database in $(HANDOFF_RESULTS)/$(variant)";) true

ifeq ($(HANDOFF_FLOW_BUILD),$(FLOW_BUILD))
handoff-base: $(FLOW_RESULTS)/6_final.gds
endif

# Each step logs to the work folder and shows its log only when it fails.
handoff_run = $(HANDOFF_OPENROAD) -log $(1) $(2) > /dev/null || { tail -20 $(1); exit 1; }

# Extraction runs in a session of its own, which writes no database, and
# each timing view in a session that loads only its own corner.
define handoff_corner
	TRF_EXTRACT_ODB=$(2)/6_final.odb TRF_EXTRACT_RULES=$(HANDOFF_RCX_$(1)) TRF_EXTRACT_SPEF=$(3)/trf_$(1).spef \
	    $(call handoff_run,$(4)/extract_$(1).log,flow/extract.tcl)
	TRF_HANDOFF_CORNER=$(1) TRF_HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_$(1))' TRF_HANDOFF_ODB=$(2)/6_final.odb \
	    TRF_HANDOFF_CONSTRAINTS=constraints/func.sdc TRF_HANDOFF_SPEF=$(3)/trf_$(1).spef \
	    TRF_HANDOFF_WORK=$(4) TRF_HANDOFF_OUT=$(3) \
	    $(call handoff_run,$(4)/timing_$(1).log,scripts/handoff_timing.tcl)

endef

# The netlist is checked in OpenSTA against the counts of the database.
define handoff_netlist
	read instances logic_instances ports < $(3)/netlist_counts.txt; \
	TRF_HANDOFF_NETLIST=$(2)/$(1) TRF_HANDOFF_SUPPLIES=$(if $(findstring pwr,$(1)),1,0) \
	    TRF_HANDOFF_EXPECT="$(if $(findstring pwr,$(1)),$$instances,$$logic_instances) $$ports" \
	    TRF_HANDOFF_LIBERTY='$(HANDOFF_LIBERTY_typical)' \
	    sta -no_init -no_splash -exit scripts/handoff_check_netlist.tcl > $(3)/check_$(basename $(1)).log 2>&1 \
	  || { grep -v 'Creating black box' $(3)/check_$(basename $(1)).log | tail -20; exit 1; }
	grep -E '^(PASS|FAIL)' $(3)/check_$(basename $(1)).log

endef

$(HANDOFF_TARGETS): handoff-%:
	@for file in $(HANDOFF_RESULTS)/$*/6_final.odb $(HANDOFF_RESULTS)/$*/6_final.gds $(HANDOFF_SRAM_LIB); do \
	  test -s $$file || { echo "handoff: $$file is missing"; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/work/$*
	mkdir -p $(HANDOFF_DIR)/$* $(HANDOFF_DIR)/work/$*
	cp $(HANDOFF_RESULTS)/$*/6_final.gds $(HANDOFF_DIR)/$*/trf.gds
	cp constraints/func.sdc $(HANDOFF_DIR)/$*/trf_func.sdc
	cp constraints/shift.sdc $(HANDOFF_DIR)/$*/trf_shift.sdc
	TRF_HANDOFF_ODB=$(HANDOFF_RESULTS)/$*/6_final.odb TRF_HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	    TRF_HANDOFF_WORK=$(HANDOFF_DIR)/work/$* \
	    $(call handoff_run,$(HANDOFF_DIR)/work/$*/views.log,scripts/handoff_views.tcl)
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(corner),$(HANDOFF_RESULTS)/$*,$(HANDOFF_DIR)/$*,$(HANDOFF_DIR)/work/$*))
	@for file in $(HANDOFF_FILES); do \
	  test -s $(HANDOFF_DIR)/$*/$$file || { echo "handoff: $(HANDOFF_DIR)/$*/$$file is missing or empty"; exit 1; }; \
	done
	TRF_HANDOFF_ODB=$(HANDOFF_RESULTS)/$*/6_final.odb TRF_HANDOFF_OUT=$(HANDOFF_DIR)/$* \
	    TRF_HANDOFF_CORNERS='$(HANDOFF_CORNERS)' \
	    $(foreach corner,$(HANDOFF_CORNERS),TRF_HANDOFF_LIBERTY_$(corner)='$(HANDOFF_LIBERTY_$(corner))') \
	    $(call handoff_run,$(HANDOFF_DIR)/work/$*/check.log,scripts/handoff_check.tcl)
	grep -E '^(PASS|FAIL)|^clock to|^[a-z_]+(\[[0-9]+\])? +(rise|fall) ' $(HANDOFF_DIR)/work/$*/check.log
	$(foreach netlist,trf.v trf_pwr.v,$(call handoff_netlist,$(netlist),$(HANDOFF_DIR)/$*,$(HANDOFF_DIR)/work/$*))
	ls -l $(HANDOFF_DIR)/$*

# pin table of the integration notes, from the base revision's final database
handoff-pins:
	mkdir -p $(HANDOFF_DIR)/work
	TRF_PINS_ODB=$(HANDOFF_RESULTS)/base/6_final.odb TRF_PINS_TABLE=$(HANDOFF_DIR)/work/pins.rst \
	    $(call handoff_run,$(HANDOFF_DIR)/work/pins.log,scripts/handoff_pins.tcl)
	cat $(HANDOFF_DIR)/work/pins.rst
