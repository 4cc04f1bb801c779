# l2c_slice setup for OpenROAD-flow-scripts, on the bank's abstract
export PLATFORM = asap7
export DESIGN_NAME = l2c_slice
export DESIGN_NICKNAME = l2c_slice

# synthesis; the bank is a black box from its Liberty view
export VERILOG_FILES = $(L2C_RTL)
export SDC_FILE = $(L2C_ROOT)/constraints/l2c_slice.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# Hierarchy is kept down to the smallest module, so cells are counted per unit.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# No adder map, so ABC maps adders for delay instead of into FAx1 and HAxp5 chains.
# LVT comes first, so flops and clock buffers are LVT, and SLVT is left to the critical cells.
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export POST_SYNTH_TCL = $(L2C_ROOT)/flow/lib/post_synth.tcl

# tag macros and the hardened bank
export SYNTH_BLACKBOXES = l2c_bank
BANK_VIEWS = $(L2C_BUILD)/l2c_bank
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BANK_VIEWS)/l2c_bank.lef
# The data macro's view is read too, since the frontend parses the bank's own RTL as well.
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/l2c_bank_slow.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for repair: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/l2c_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(BANK_VIEWS)/l2c_bank_fast.lib

# Outline fixed at RTL freeze, with a 2.16 um margin. Around the 217.296 x 213.84 um banks
# (floorplan.tcl), up a 51.84 um south band, two bank rows with a 10.8 um channel and an 86.4 um
# north band, and across two banks with an 11.952 um channel and a 16.608 um band at each side.
export DIE_AREA = 0 0 484.176 581.04
export CORE_AREA = 2.16 2.16 482.016 578.88
export MACRO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_slice/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_slice/pins.tcl
export POST_RESIZE_TCL = $(L2C_ROOT)/flow/lib/scan_enable.tcl
export PRE_DETAIL_PLACE_TCL = $(L2C_ROOT)/flow/l2c_slice/detail_place.tcl
export POST_DETAIL_PLACE_TCL = $(L2C_ROOT)/flow/l2c_slice/post_place.tcl
export PDN_TCL = $(L2C_ROOT)/flow/l2c_slice/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Global placement sees no rows in the channels, which get theirs back for repair.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(L2C_ROOT)/flow/l2c_slice/close_channels.tcl
export PRE_GLOBAL_PLACE_TCL = $(L2C_ROOT)/flow/l2c_slice/close_channels.tcl
# After global placement the rows come back and the top's scan chains are stitched.
export POST_GLOBAL_PLACE_TCL = $(L2C_ROOT)/flow/l2c_slice/global_place.tcl
# The top's logic takes about a fifth of the bands. At 0.60 the placer packed it against the bank
# edges, and the rows there overflowed with horizontal wiring (slice_route_14).
export PLACE_DENSITY = 0.35
export GPL_TIMING_DRIVEN = 1
# The banks cover 80% of the core and leave the top only M7 over them, so the placer's
# congestion estimate overflows there (72% of its tiles) however the band cells move.
export GPL_ROUTABILITY_DRIVEN = 0
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Clock nets are estimated and routed on M5 to M7, whose resistance is a third of the
# platform's average clock wire.
export LAYER_PARASITICS_FILE = $(L2C_ROOT)/flow/l2c_slice/clock_rc.tcl
export MIN_CLK_ROUTING_LAYER = M5

# Clock tree: the designed trunk and arms to the bank pins, leaf drivers among their flops, and
# a local tree for each half of the north band and for the south band (cts.tcl), built with the
# bank tree's buffers so that both levels scale alike between corners. The trunk nets carry a rule
# of their own; the local trees get none, since global route dropped the double-spacing rule on
# the ones in the bands anyway, one round at a time.
export PRE_CTS_TCL = $(L2C_ROOT)/flow/l2c_slice/cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-distance_between_buffers 80 -apply_ndr none
# The local trees are levelled with the bank flops, at the bank pins' arrival plus the bank's own
# insertion from its view. A placed bank's view has an ideal clock, and then the plan's middle of
# 250 to 310 ps stands in.
export L2C_BANK_INSERTION = 280
# The trees are levelled this far ahead of the bank flops. Registers that capture from a bank are
# then mostly inside their window of 25 ps before the bank's mean flop, and those that launch into
# one, on leaves of their own, are delayed into theirs after it. Levelled on the mean itself, half
# of the capturing registers came late, and only a tap nearer the root can mend that.
export L2C_TREE_OFFSET = -15
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(L2C_ROOT)/flow/l2c_slice/clock.tcl
export L2C_SDC = $(SDC_FILE)

# Timing repair after the tree and at global route, at both corners. The hold margin covers
# the difference between the flow's parasitics and sign-off's extraction.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 5

# routing
export PRE_GLOBAL_ROUTE_TCL = $(L2C_ROOT)/flow/l2c_slice/route.tcl
# The stock rounds against overflow, with what is left reported instead of stopping the stage
# (route.tcl passes the switch on to the incremental routes).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export SKIP_INCREMENTAL_REPAIR = 1
# Antennas are repaired after detailed routing only. Where overflow is left, the stock repair after
# global routing leaves the database without routes, and the stage stops on EST-0005.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export POST_GLOBAL_ROUTE_TCL = $(L2C_ROOT)/flow/l2c_slice/route_post.tcl
export PRE_DETAIL_ROUTE_TCL = $(L2C_ROOT)/flow/l2c_slice/detail_route.tcl

# final database and GDS; the tag macros and the data macros inside the banks have no layout
export ADDITIONAL_GDS = $(L2C_BUILD)/l2c_bank/final.gds
export GDS_ALLOW_EMPTY = fakeregfile_128x64|fakeram_256x128
export PRE_FINAL_REPORT_TCL = $(L2C_ROOT)/flow/l2c_slice/final.tcl
