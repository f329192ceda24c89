export DESIGN_NAME = trf
export DESIGN_NICKNAME = trf
export PLATFORM = sky130hd

export VERILOG_FILES ?= $(TRF_RTL_FILES)
export SDC_FILE = flow/flow.sdc
export TRF_FLOW_SDC = flow/flow.sdc
export NUM_CORES ?= 8

# The stock metrics reports take minutes a stage at this size. The hooks
# write the timing that the runs need.
export SKIP_REPORT_METRICS = 1

# views
SKY130_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SKY130_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# The platform assigns LIB_FILES to its typical view after this file is read.
# Synthesis maps against the slow corner, so the override keeps that view.
override export LIB_FILES = $(SLOW_LIB_FILES)

# Every flop must have a scan twin (dfxtp, dfrtp, dfstp), and synthesis
# must not use the scan and enable flops that the scan and ECO steps place.
export DONT_USE_CELLS = \
    sky130_fd_sc_hd__dfxbp_* sky130_fd_sc_hd__dfrbp_* sky130_fd_sc_hd__dfsbp_* \
    sky130_fd_sc_hd__dfbbp_* sky130_fd_sc_hd__dfbbn_* sky130_fd_sc_hd__dfrtn_* \
    sky130_fd_sc_hd__edfxtp_* sky130_fd_sc_hd__edfxbp_* \
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf*

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc -booth
export ADDER_MAP_FILE =
export ABC_AREA = 1
# The area script has no delay target, so this period leaves the netlist as
# it is (syn-1).
export ABC_CLOCK_PERIOD_IN_PS = 12125

# floorplan, sizes in um
# TRF_CORE_SIZE is the core's width and height, fixed at RTL freeze from
# the cell area that flow/outline.tcl measured. Left empty, it is measured
# again from the synthesized netlist.
TRF_CORE_SIZE ?= 2201.56 1468.80
ifeq ($(strip $(TRF_CORE_SIZE)),)
-include $(WORK_HOME)/outline.mk
endif
export TRF_CORE_SIZE
export TRF_CORE_ORIGIN = 10.12 10.88
export TRF_UTILIZATION = 44
export TRF_ASPECT = 1.5
export TRF_STRIP = 20
export TRF_CHANNEL = 45
export TRF_MACRO_HALO = 5
export TRF_MACRO_GRID = 6.9 0.8

# ECO room: group, offset from the column's center (x) and from the stack's
# middle or, for the formatter, the core's bottom edge (y), width and height.
# The first rooms, placed at the centroids of whole groups, lay hundreds of
# um from the registers that the revisions change (route-3), so none is set
# until they are placed at those registers.
export TRF_ECO_ROOM =
export TRF_ECO_ROOM_DENSITY = 45
export CORE_AREA = $(shell echo $(TRF_CORE_ORIGIN) $(TRF_CORE_SIZE) | awk '{printf "%.2f %.2f %.2f %.2f", $$1, $$2, $$1 + $$3, $$2 + $$4}')
export DIE_AREA = $(shell echo $(TRF_CORE_ORIGIN) $(TRF_CORE_SIZE) | awk '{printf "0 0 %.2f %.2f", 2 * $$1 + $$3, 2 * $$2 + $$4}')
export FOOTPRINT_TCL = flow/pins.tcl
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TAPCELL_TCL = flow/tapcell.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl

# power grid
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/pdn_met5.tcl
export TRF_MET4_STRAP = 1.6 54.28
export TRF_CHIP_MET5 = 3.2 180 45 135

# placement
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = flow/global_place.tcl
export PRE_DETAIL_PLACE_TCL = flow/detail_place.tcl
export POST_DETAIL_PLACE_TCL = flow/place_report.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = flow/place_repair.tcl

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
# The clock gates and SRAM clock pins form the tree builder's macro tree,
# whose default clustering joins up to four of them across 1,366 um behind
# chains of delay buffers. A macro cluster size of 1 crashed the tree builder
# (signal 11 in TritonCTS, route-4), so the default stays.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = flow/pre_cts.tcl
export POST_CTS_TCL = flow/post_cts.tcl
# flow/clock_balance.tcl brings every clk register and SRAM clock pin within
# TRF_CLOCK_WINDOW (ns, ss, placement parasitics) of the latest one. The rest
# of the specification's 0.5 ns is left for the change from placement
# estimates to routed parasitics. An SRAM clock pin farther than
# TRF_SRAM_CLOCK_DISTANCE (um) from its driver gets a buffer beside it.
export TRF_CLOCK_WINDOW = 0.35
export TRF_SRAM_CLOCK_DISTANCE = 90
# link_clk loads farther than TRF_LINK_CLOCK_REACH (um) from their leaf
# buffer get a buffer of their own.
export TRF_LINK_CLOCK_REACH = 200
export HOLD_SLACK_MARGIN = 0.15

# routing
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
# global-route reserve by layer, the share of tracks kept free
# With 0.45 on met1 and 0.35 on met2, global routing ended with 324 tracks of
# overflow after 71 iterations on route-4's placement (13,192 and 7,851 in
# route-2 and route-3), and with these reserves it converged in 48.
export TRF_ROUTE_RESERVE = met1 0.35 met2 0.30 met3 0.10 met4 0.10
# The router takes the worst 10% of nets first and on layers of lower
# resistance, which gained 0.06 ns of setup and 0.11 ns of hold at no
# overflow (route-9).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 20 -verbose \
    -critical_nets_percentage 10 -resistance_aware
export PRE_GLOBAL_ROUTE_TCL = flow/pre_route.tcl
# The repair at global route (slew, capacitance, hold) runs with 1, and with
# 0 the timing ECO on the extracted database takes all of it. With the
# repair, the reroute left 156 tracks of overflow and setup with placement
# estimates fell from -0.400 to -1.351 ns (route-11).
export TRF_ROUTE_REPAIR = 0
export TRF_ROUTE_ANTENNA_ROUNDS = 0
# The repair at global route, the reroute after it and the antenna repair
# run in the hook, so the flow's own steps for them are off.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = flow/post_route.tcl
# The flow's diodes after detailed routing (2,594 on 766 nets) moved 1,308
# cells and the reroute did not converge (route-12), and jumpers changed no
# net (route-13). The hook saves the routed database, then puts diodes in
# free sites within TRF_ANTENNA_RADIUS um of each violating pin, as many as
# the layer's ratio table asks for with TRF_ANTENNA_MARGIN on the ratio, at
# most TRF_ANTENNA_MAX_DIODES per pin, moves no cell and routes only the
# nets with diodes again (flow/antenna_diodes.tcl). It runs no jumper round.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export MAX_REPAIR_ANTENNAS_ITER_DRT =
export POST_DETAIL_ROUTE_TCL = flow/post_detail_route.tcl
export TRF_DRT_ANTENNA_DIODES = 1
export TRF_ANTENNA_MARGIN = 1.1
export TRF_ANTENNA_MAX_DIODES = 8
export TRF_ANTENNA_RADIUS = 25
export TRF_DRT_ANTENNA_ROUNDS = 0
export USE_FILL = 1

# GDS
# The platform assigns its own layer map after this file is read, and that
# map drops the density fill, so the run-time copy takes its place.
override export KLAYOUT_TECH_FILE = $(WORK_HOME)/views/sky130hd.lyt
override export FILL_CONFIG = $(WORK_HOME)/views/fill.json

# final report
# The platform's drop analysis looks for supplies named VDD and VSS. Static
# drop is judged at sign-off, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# timing ECO on the routed database
# The func pass repairs hold only. On route-13's layout, slew, capacitance
# and setup repair with hold changed 2,710 cells (1,342 resized for setup,
# 521 buffers and 772 resized for slew and capacitance), 6,264 nets were
# routed again and detailed routing stood at 68,520 markers after its first
# pass (eco-1), so that repair is left out until the layout needs less of it.
export TRF_ECO_REPAIRS = hold
export TRF_ECO_SETUP_MARGIN = 0.05
export TRF_ECO_HOLD_MARGIN = 0.05
# Clock leaf buffers further than this (um) from their loads' centroid are
# moved to it in the func pass (flow/eco_timing.tcl).
export TRF_ECO_CLOCK_LEAF_REACH = 100
