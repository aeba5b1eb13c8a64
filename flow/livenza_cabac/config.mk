export PLATFORM = asap7
export DESIGN_NAME = livenza_cabac
export DESIGN_NICKNAME = livenza_cabac

# sources
# The lane is hardened on its own and stays a black box here.
export VERILOG_FILES = $(sort $(wildcard rtl/top/*.v)) $(sort $(wildcard rtl/lane/*.v)) $(sort $(wildcard rtl/lib/*.v))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = cabac_lane
export SDC_FILE = constraints/livenza_cabac.func.sdc
export FUNC_SDC = $(abspath constraints/livenza_cabac.func.sdc)

# memories and the lane, whose views come from its placed database
# The lane's own SRAM views are read only so that the front end knows the cells inside the black box.
LANE_VIEWS ?= $(WORK_HOME)/results/asap7/cabac_lane/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(if $(LANE_VIEWS),$(LANE_VIEWS)/cabac_lane.lef)
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(if $(LANE_VIEWS),$(LANE_VIEWS)/cabac_lane_slow.lib) \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS = $(if $(LANE_VIEWS),$(LANE_VIEWS)/6_final.gds)
export GDS_ALLOW_EMPTY = fake.*

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(if $(LANE_VIEWS),$(LANE_VIEWS)/cabac_lane_slow.lib)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(if $(LANE_VIEWS),$(LANE_VIEWS)/cabac_lane_fast.lib)
# the typical libraries serve only the top's typical view for integration
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib $(if $(LANE_VIEWS),$(LANE_VIEWS)/cabac_lane_typical.lib)

# cells
# DFFHQx4 has no scan twin, and the platform sets this list with a plain assignment.
export ASAP7_USE_VT = LVT RVT SLVT
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*
export DONT_USE_CELLS

# synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# floorplan
export DIE_AREA = 0 0 127.44 254.88
export CORE_AREA = 1.08 1.08 126.36 253.8
export POST_FLOORPLAN_TCL = flow/scripts/top_floorplan.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/top_macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 0.54
export MACRO_ROWS_HALO_Y = 0.27
export PDN_TCL = flow/scripts/top_pdn.tcl
export POST_PDN_TCL = flow/scripts/top_pins.tcl
export SCAN_EXCLUDE = *_sync/* *u_core_reset/*

# placement
# Over the lanes the top has M7 alone, and the routability mode inflated its cells by 136% until
# the placer diverged (GPL-0305), so the top is placed for wire length and timing.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/scripts/post_detail_place.tcl
export CASE_PORTS = test_mode
export MAX_WIRE_UM = 100
export SPARE_CLOCKS = clk_core clk_fabric
# spare groups beside the arbiter, the register file and both links, where the A1 changes fall
export SPARE_ANCHORS = u_stream_out/* {clk_core clk_fabric} u_ahb_regs/* {clk_core clk_fabric} \
                       u_fabric_link/* {clk_fabric} u_core_link/* {clk_core}
export SCAN_CHAINS = scan_in[16] scan_out[16] clk_core scan_in[17] scan_out[17] clk_fabric
export SCAN_BY_GATE = 1

# clock tree
# The lanes stay sinks of the tree builder, which counts their own insertion from their views.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = flow/scripts/pre_cts.tcl
export POST_CTS_TCL = flow/scripts/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_REPAIR_MARGIN = 10
# the stream inputs' reference register moved 25 ps earlier from the tree to sign-off (trial top_rc1)
export INPUT_HOLD_MARGIN_PS = 25
export LATE_SINKS = u_ring_wrap/*
export LATE_BRANCH_CELL = BUFx12_ASAP7_75t_L
export LATE_SINKS_AIM_PS = -20
export LATE_LEAF_PS = 40
export EARLY_LEAF_PS = 35
export GATE_EARLY_PS = 15
export GATE_SETUP_PS = 60
export EARLY_LEAF_CELL = BUFx4_ASAP7_75t_L
export MEMORY_GATE_CELL = ICGx5_ASAP7_75t_L
export MEMORY_CLOCK_BALANCE = 1
export SPARE_LEAF_DRIVER = 1
export STRAY_SINK_UM = 25
export STRAY_SINK_MAX = 24
export LANE_CLOCK_FILE = $(LANE_VIEWS)/cabac_lane_clock_slow.txt
# With LVT delay buffers the lanes stand 9 to 11 ps earlier against the top's mean at FF than at SS
# (trial top_e2, extracted after detailed routing), so the tree step aims midway, 5 ps after the mean
# at SS, and the routing ECO stage's flavors take it from there at both corners.
export LANE_CLOCK_AIM_PS = 5
export LANE_CLOCK_DELAY_CELLS = BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/pre_global_route.tcl
export DOWNSIZE_SLACK_PS = 200
export ROUTE_SLEW_MARGIN = 25
export POST_GLOBAL_ROUTE_TCL = flow/scripts/post_global_route.tcl
# flow/scripts/route_eco.tcl reroutes the nets that detailed routing leaves in an error, as a stage
# of its own (flow/flow.mk), and holds these nets
export ROUTE_ECO_SUPPLIES = VDD VSS
# Runs r9 and r10 were down to one violation by the tenth pass and kept it for every pass after,
# so detailed routing stops at the fifteenth.
export DETAILED_ROUTE_END_ITERATION = 15
# Repair on extracted parasitics after the routing ECO stage (flow/scripts/route_timing.tcl). The
# flow's extraction reads the worst hold at FF as sign-off does (2.19 against 2.2 ps on release 1.2's
# database), so the hold margin is the 5 ps that the top must keep at sign-off plus 2 ps for the new
# wires, which the repair estimates and the stage extracts only once they are routed.
export ROUTE_TIMING_HOLD_MARGIN = 7
export ROUTE_TIMING_SETUP_MARGIN = 15
export ROUTE_TIMING_SLEW_MARGIN = 0

# final
# the platform's layer setup with a prefix for the top's via cells, written by flow/flow.mk
override KLAYOUT_TECH_FILE = $(abspath $(WORK_HOME)/klayout/livenza_cabac.lyt)
export KLAYOUT_TECH_FILE
export PRE_FINAL_REPORT_TCL = flow/scripts/top_final_rc.tcl
