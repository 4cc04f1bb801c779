# l2c_bank setup for OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = l2c_bank
export DESIGN_NICKNAME = l2c_bank

# synthesis, on the bank's own files, so that a change in the top's RTL leaves the bank built
BANK_RTL = l2c_pkg.sv l2c_clock_gate.sv l2c_data_ram.sv l2c_seg_array.sv l2c_rotate_select.sv \
	l2c_seg_rotate.sv l2c_select_copy.sv l2c_decomp.sv l2c_prefix_add.sv l2c_comp.sv l2c_merge.sv l2c_bank_ctrl.sv l2c_bank.sv
export VERILOG_FILES = $(addprefix $(L2C_ROOT)/rtl/,$(BANK_RTL))
export SDC_FILE = $(L2C_ROOT)/constraints/l2c_bank.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC

# The bank is synthesized flat, so ABC works across the units, and only the select copies and
# rotation selects keep their modules (keep_hierarchy in the RTL). Kept to the smallest module,
# the bank had 80,487 cells; flat, 74,008 (same RTL, both with the flop map below).
export SYNTH_HIERARCHICAL = 0

# DFFHQN drives the inverse of its state. With the platform's mapping, 10,023 flop outputs of the
# flat bank went through an inverter of their own; this map puts the inverter in front of D.
export DFF_MAP_FILE = $(L2C_ROOT)/flow/lib/dff_map.v

# No adder map, so ABC maps adders for delay instead of into FAx1 and HAxp5 chains.
# LVT comes first, so flops and clock buffers are LVT, and SLVT is left to the critical cells.
export ADDER_MAP_FILE =
export ASAP7_USE_VT = LVT SLVT
export POST_SYNTH_TCL = $(L2C_ROOT)/flow/lib/post_synth.tcl

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for repair: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the typical corner, only for the bank's timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Core of 212.976 x 209.52 um. The netlist of the shared line buffers (bank_place_30) enters
# placement with about 12,285 um2 of cells besides the eight data macros' 11,236 um2, and needs
# 44,375 um2 at the starting utilization of 53%. The core is the rows' height times the sites'
# width, 776 rows and 3,944 sites, 44,622 um2. Four such banks with the channels of 11.952 and
# 10.8 um and the 51.84 um south band leave side bands of 16.608 um and a north band of 86.4 um
# in the slice's fixed outline of 484.176 x 581.04 um. The height and the 2.16 um margin are on
# the common grid of rows and M4 tracks, and the width on that of sites and M3 tracks. Without a
# margin the edge rails lose their vias to the die boundary.
export DIE_AREA = 0 0 217.296 213.84
export CORE_AREA = 2.16 2.16 215.136 211.68
export MACRO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_bank/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_bank/pins.tcl
export POST_IO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_bank/pins_post.tcl
export POST_GLOBAL_PLACE_TCL = $(L2C_ROOT)/flow/l2c_bank/scan.tcl
export POST_RESIZE_TCL = $(L2C_ROOT)/flow/lib/scan_enable.tcl
export POST_DETAIL_PLACE_TCL = $(L2C_ROOT)/flow/lib/post_place.tcl
export PDN_TCL = $(L2C_ROOT)/flow/l2c_bank/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# The stock repair before placement works without wires, and ran over ten minutes without
# moving WNS. Synthesis buffers are dropped instead and come back in repair_design after placement.
export REMOVE_ABC_BUFFERS = 1
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Clock nets are routed on M5 and M6 (set again before global routing, see route_pre.tcl), and their
# wires are estimated there. The platform estimates clock wires at 51 ohm/um, against 19 on M5.
# On M2 to M6, leaf nets took M2 and M3 and two to four times their estimated wire round the macro
# columns (bank_route_10); on M5 and M6 the tree database routed without overflow (bank_route_13).
export LAYER_PARASITICS_FILE = $(L2C_ROOT)/flow/lib/clock_rc.tcl
export MIN_CLK_ROUTING_LAYER = M5

# Clock tree of SLVT buffers, with leaf clusters of up to 20 flops over 40 um and clock gates in
# clusters of 12 over 60 um. Leaves of 30 flops over 80 um took a level off both trees (43 ps less
# insertion than the builder's own clustering), but their wires on M5 and M6 gave up to 83 ps of
# slew at TT in bank_route_15, against sign-off's 60 ps for register clock pins.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx24_ASAP7_75t_SL -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
	-macro_clustering_size 12 -macro_clustering_max_diameter 60
export PRE_CTS_TCL = $(L2C_ROOT)/flow/l2c_bank/clock_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(L2C_ROOT)/flow/l2c_bank/clock.tcl
export L2C_SDC = $(SDC_FILE)

# Timing repair after the tree and at global route, at both corners. The hold margin covers
# the difference between the flow's parasitics and sign-off's extraction, and the top's
# flat timing, which reads hold inside a block a few ps worse.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 5

# Data macro clock pins come this much ahead of the mean flop, in ps. After setup repair against
# late macro clocks (bank_route_5), the tightest input (ce_in) had 17 ps of setup slack counted from
# the mean flop, and the worst input missed hold by 18 ps counted from there, so 30 ps meets hold
# with the 10 ps margin and leaves setup repair one enable path to fix.
export L2C_MACRO_CLOCK_OFFSET = 30

# routing and the final database
export PRE_GLOBAL_ROUTE_TCL = $(L2C_ROOT)/flow/l2c_bank/route_pre.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(L2C_ROOT)/flow/l2c_bank/route_post.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# timing ECO on the routed database (eco.tcl), bounded like the repair at global route
export L2C_ECO_SETUP_ITERATIONS = 300
# swap: threshold flavours only, routes kept; route: sizing, useful skew and hold cells, routed
# again in full
export L2C_ECO_MODE ?= swap

# RVT cells give the ECO a flavour slower than LVT for hold paths and late captures, with the
# same footprints, so the routes stand. The ECO's own flow variant reads their Liberty and merges
# their GDS; the views and reports of the final database read them too.
export L2C_RVT_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
export L2C_RVT_SLOW_LIBS = $(subst PLACEHOLDER,R,$(WC_NLDM_LIB_FILES_T))
export L2C_RVT_FAST_LIBS = $(subst PLACEHOLDER,R,$(BC_NLDM_LIB_FILES_T))
export L2C_RVT_TYPICAL_LIBS = $(subst PLACEHOLDER,R,$(TC_NLDM_LIB_FILES_T))
ifeq ($(FLOW_VARIANT),eco)
export SLOW_LIB_FILES += $(L2C_RVT_SLOW_LIBS)
export FAST_LIB_FILES += $(L2C_RVT_FAST_LIBS)
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
export ADDITIONAL_LEFS += $(L2C_RVT_LEF)
endif
export GDS_ALLOW_EMPTY = fakeram_256x128
export PRE_FINAL_REPORT_TCL = $(L2C_ROOT)/flow/lib/clean_names.tcl
