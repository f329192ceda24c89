PYTHON ?= python3
FLOW_BUILD ?= build/flow
CHECK_VARIANT ?= base
GATESIM_NETLIST ?= $(FLOW_BUILD)/results/sky130hd/trf/$(CHECK_VARIANT)/6_final.v
GATESIM_DIR := build/gatesim/$(CHECK_VARIANT)
GATESIM_SCAN_DIR ?= $(GATESIM_DIR)/scan
GATESIM_BAD_CHAIN := 3
GATESIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
GATESIM_SRAM := tb/sky130_sram_2kbyte_1rw1r_32x512_8.v
GATESIM_MODELS := $(GATESIM_CELLS)/primitives.v $(GATESIM_CELLS)/sky130_fd_sc_hd.v $(GATESIM_SRAM)

# Flops get a 1 ns clock-to-output delay and every other cell none, so a
# clock tree of zero-delay buffers cannot race the data it clocks.
GATESIM_IVERILOG := iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

GATESIM_READY = command -v iverilog > /dev/null && command -v vvp > /dev/null \
	  || { echo "$@: iverilog and vvp are needed"; exit 1; }; \
	test -f "$(GATESIM_NETLIST)" || { echo "$@: no netlist at $(GATESIM_NETLIST)"; exit 1; }; \
	test -f "$(GATESIM_CELLS)/sky130_fd_sc_hd.v" || { echo "$@: no cell models in $(GATESIM_CELLS)"; exit 1; }; \
	echo "$@: $(GATESIM_NETLIST) with $$(iverilog -V 2>&1 | head -n 1)"

.PHONY: scan-shift scan-shift-bad reset-x

# chain lengths from the netlist, then every chain shifted with both clocks
# on the shift clock
scan-shift:
	@$(GATESIM_READY)
	@rm -rf $(GATESIM_SCAN_DIR)
	@mkdir -p $(GATESIM_SCAN_DIR)
	@start=$$(date +%s); \
	$(PYTHON) scripts/scan_chains.py trace $(GATESIM_NETLIST) \
	  --models $(GATESIM_CELLS)/sky130_fd_sc_hd__blackbox.v $(GATESIM_SRAM) \
	  --out $(GATESIM_SCAN_DIR) > $(GATESIM_SCAN_DIR)/chains.log 2>&1; \
	chains=$$?; \
	cat $(GATESIM_SCAN_DIR)/chains.log; \
	test -s $(GATESIM_SCAN_DIR)/lengths.args || { echo "$@: fail, no chain lengths"; exit 1; }; \
	$(GATESIM_IVERILOG) -s scan_shift_tb -o $(GATESIM_SCAN_DIR)/scan_shift.vvp \
	  $(GATESIM_MODELS) $(GATESIM_NETLIST) tb/scan_shift_tb.sv > $(GATESIM_SCAN_DIR)/compile.log 2>&1 \
	  || { cat $(GATESIM_SCAN_DIR)/compile.log; echo "$@: fail, compile"; exit 1; }; \
	vvp -n $(GATESIM_SCAN_DIR)/scan_shift.vvp $$(cat $(GATESIM_SCAN_DIR)/lengths.args) \
	  > $(GATESIM_SCAN_DIR)/scan_shift.log 2>&1; \
	simulation=$$?; \
	cat $(GATESIM_SCAN_DIR)/scan_shift.log; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	last=$$(grep -E '^SCAN (PASS|FAIL)' $(GATESIM_SCAN_DIR)/scan_shift.log | tail -n 1); \
	if [ $$chains -eq 0 ] && [ $$simulation -eq 0 ] && [ "$$last" = "SCAN PASS" ]; then echo "$@: pass"; \
	else echo "$@: fail"; exit 1; fi

# The copy has one scan input tied in the middle of a chain. Both the chain
# check and the simulation must reject that chain and only that chain.
scan-shift-bad:
	@$(GATESIM_READY)
	@rm -rf $(GATESIM_DIR)/broken
	@mkdir -p $(GATESIM_DIR)/broken
	@$(PYTHON) scripts/scan_chains.py break $(GATESIM_NETLIST) \
	  --models $(GATESIM_CELLS)/sky130_fd_sc_hd__blackbox.v $(GATESIM_SRAM) \
	  --chain $(GATESIM_BAD_CHAIN) --out $(GATESIM_DIR)/broken/trf.v
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift \
	  GATESIM_NETLIST=$(GATESIM_DIR)/broken/trf.v GATESIM_SCAN_DIR=$(GATESIM_DIR)/broken/scan; then \
	  echo "$@: fail, scan-shift passed the broken chain"; exit 1; fi
	@grep -q '^CHAIN ERROR chain $(GATESIM_BAD_CHAIN) is tied' $(GATESIM_DIR)/broken/scan/chains.log \
	  && grep -q '^chain $(GATESIM_BAD_CHAIN) cycle' $(GATESIM_DIR)/broken/scan/scan_shift.log \
	  && grep -q '^SCAN FAIL 1 of 6 chains' $(GATESIM_DIR)/broken/scan/scan_shift.log \
	  || { echo "$@: fail, scan-shift failed for another reason"; exit 1; }
	@echo "$@: pass"

# all-X start, both resets at their minimum length, then idle inputs
reset-x:
	@$(GATESIM_READY)
	@rm -rf $(GATESIM_DIR)/reset
	@mkdir -p $(GATESIM_DIR)/reset
	@start=$$(date +%s); \
	$(GATESIM_IVERILOG) -s reset_x_tb -o $(GATESIM_DIR)/reset/reset_x.vvp \
	  $(GATESIM_MODELS) $(GATESIM_NETLIST) tb/reset_x_tb.sv > $(GATESIM_DIR)/reset/compile.log 2>&1 \
	  || { cat $(GATESIM_DIR)/reset/compile.log; echo "$@: fail, compile"; exit 1; }; \
	vvp -n $(GATESIM_DIR)/reset/reset_x.vvp > $(GATESIM_DIR)/reset/reset_x.log 2>&1; \
	simulation=$$?; \
	cat $(GATESIM_DIR)/reset/reset_x.log; \
	echo "$@: $$(( $$(date +%s) - start )) s"; \
	last=$$(grep -E '^RESET-X (PASS|FAIL)' $(GATESIM_DIR)/reset/reset_x.log | tail -n 1); \
	if [ $$simulation -eq 0 ] && [ "$$last" = "RESET-X PASS" ]; then echo "$@: pass"; \
	else echo "$@: fail"; exit 1; fi
