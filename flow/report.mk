# clock insertion delay and skew, one OpenROAD session per corner
# Another stage is reported by setting CLOCK_REPORT_STAGE, or the three
# paths. An empty CLOCK_REPORT_SPEF estimates parasitics from placement.
# CHECK_VARIANT names the flow variant (base, eco1, eco2).
CHECK_VARIANT ?= base
CLOCK_REPORT_RESULTS = $(FLOW_BUILD)/results/sky130hd/trf/$(CHECK_VARIANT)
CLOCK_REPORT_STAGE ?= 6_final
CLOCK_REPORT_ODB ?= $(CLOCK_REPORT_RESULTS)/$(CLOCK_REPORT_STAGE).odb
CLOCK_REPORT_SDC ?= $(CLOCK_REPORT_RESULTS)/$(CLOCK_REPORT_STAGE).sdc
CLOCK_REPORT_SPEF ?= $(CLOCK_REPORT_RESULTS)/$(CLOCK_REPORT_STAGE).spef
CLOCK_REPORT_DIR ?= build/clock_report/$(CHECK_VARIANT)
CLOCK_REPORT_THREADS ?= 1

CLOCK_REPORT_CORNERS = slow typical fast
CLOCK_REPORT_CELL_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CLOCK_REPORT_SRAM_LIB = $(FLOW_BUILD)/views/$(FLOW_SRAM).lib
CLOCK_REPORT_LIBERTY_slow = $(CLOCK_REPORT_CELL_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CLOCK_REPORT_SRAM_LIB)
CLOCK_REPORT_LIBERTY_typical = $(CLOCK_REPORT_CELL_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(CLOCK_REPORT_SRAM_LIB)
CLOCK_REPORT_LIBERTY_fast = $(CLOCK_REPORT_CELL_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(CLOCK_REPORT_SRAM_LIB)
CLOCK_REPORT_RC = $(FLOW_HOME)/platforms/sky130hd/setRC.tcl
CLOCK_REPORT_TARGETS = $(addprefix clock-report-,$(CLOCK_REPORT_CORNERS))

# targets of the specification's clock section
CLOCK_REPORT_SKEW_LIMIT = 0.5
CLOCK_REPORT_SKEW_CORNER = slow
CLOCK_REPORT_SKEW_CLOCKS = clk
CLOCK_REPORT_SLEW_LIMIT = 0.150
CLOCK_REPORT_SLEW_CORNER = typical
CLOCK_REPORT_DISTANCE_LIMIT = 100

.PHONY: clock-report $(CLOCK_REPORT_TARGETS)

# Every corner runs, and a miss at any of them fails the target.
clock-report:
	status=0; \
	for corner in $(CLOCK_REPORT_CORNERS); do \
	  $(MAKE) --no-print-directory clock-report-$$corner || status=1; \
	done; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(CLOCK_REPORT_CORNERS),$(CLOCK_REPORT_DIR)/clock_$(corner).summary) || status=1; \
	exit $$status

$(CLOCK_REPORT_TARGETS): clock-report-%:
	mkdir -p $(CLOCK_REPORT_DIR)
	rm -f $(CLOCK_REPORT_DIR)/clock_$*.rpt $(CLOCK_REPORT_DIR)/clock_$*.summary
	CLOCK_REPORT_CORNER=$* \
	CLOCK_REPORT_LIBERTY='$(CLOCK_REPORT_LIBERTY_$*)' \
	CLOCK_REPORT_ODB='$(CLOCK_REPORT_ODB)' \
	CLOCK_REPORT_SDC='$(CLOCK_REPORT_SDC)' \
	CLOCK_REPORT_SPEF='$(CLOCK_REPORT_SPEF)' \
	CLOCK_REPORT_RC='$(CLOCK_REPORT_RC)' \
	CLOCK_REPORT_DIR='$(CLOCK_REPORT_DIR)' \
	CLOCK_REPORT_SKEW_LIMIT=$(CLOCK_REPORT_SKEW_LIMIT) CLOCK_REPORT_SKEW_CORNER=$(CLOCK_REPORT_SKEW_CORNER) \
	CLOCK_REPORT_SKEW_CLOCKS='$(CLOCK_REPORT_SKEW_CLOCKS)' \
	CLOCK_REPORT_SLEW_LIMIT=$(CLOCK_REPORT_SLEW_LIMIT) CLOCK_REPORT_SLEW_CORNER=$(CLOCK_REPORT_SLEW_CORNER) \
	CLOCK_REPORT_DISTANCE_LIMIT=$(CLOCK_REPORT_DISTANCE_LIMIT) \
	openroad -no_init -threads $(CLOCK_REPORT_THREADS) -log $(CLOCK_REPORT_DIR)/clock_$*.log \
	    -exit scripts/clock_report.tcl

# Wire length changes between two final layouts, by default the revision
# CHECK_VARIANT against the layout that its ECO stage started from: nets
# that the stage's routes drew again, and those that changed most. A
# report, not a check.
WIRE_BEFORE_eco1 = base
WIRE_BEFORE_eco2 = eco1
WIRE_BEFORE ?= $(WIRE_BEFORE_$(CHECK_VARIANT))
WIRE_DIR = build/wire_changes
.PHONY: wire-changes
wire-changes:
	@test -n "$(WIRE_BEFORE)" || { echo "wire-changes: no layout to compare $(CHECK_VARIANT) with; set WIRE_BEFORE"; exit 1; }
	mkdir -p $(WIRE_DIR)
	for variant in $(WIRE_BEFORE) $(CHECK_VARIANT); do \
	  TRF_WIRE_ODB=$(FLOW_BUILD)/results/sky130hd/trf/$$variant/6_final.odb TRF_WIRE_OUT=$(WIRE_DIR)/$$variant.tsv \
	    openroad -no_init -no_splash -threads 1 -log $(WIRE_DIR)/$$variant.log -exit scripts/wire_lengths.tcl > /dev/null \
	    || { tail -5 $(WIRE_DIR)/$$variant.log; exit 1; }; \
	done
	$(PYTHON) scripts/wire_changes.py $(WIRE_DIR)/$(WIRE_BEFORE).tsv $(WIRE_DIR)/$(CHECK_VARIANT).tsv | tee $(WIRE_DIR)/$(WIRE_BEFORE)_$(CHECK_VARIANT).txt
