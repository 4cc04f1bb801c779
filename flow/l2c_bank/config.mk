# l2c_bank setup for OpenROAD-flow-scripts
export PLATFORM = asap7
export DESIGN_NAME = l2c_bank
export DESIGN_NICKNAME = l2c_bank

# synthesis
export VERILOG_FILES = $(L2C_RTL)
export SDC_FILE = $(L2C_ROOT)/constraints/l2c_bank.func.sdc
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

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# corners for repair: setup at SS, hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# the typical corner, only for the bank's timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Core of 202.824 x 205.2 um: 22,050 um2 of cells with scan and macros at 53%, and an
# aspect that brings the slice to 1.2. The height and the 2.16 um margin are on the common
# grid of rows and M4 tracks. Without a margin the edge rails lose their vias to the die boundary.
export DIE_AREA = 0 0 207.144 209.52
export CORE_AREA = 2.16 2.16 204.984 207.36
export MACRO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_bank/floorplan.tcl
export PRE_IO_PLACEMENT_TCL = $(L2C_ROOT)/flow/l2c_bank/pins.tcl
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

# clock tree and later stages
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(L2C_ROOT)/flow/l2c_bank/clock.tcl
export L2C_SDC = $(SDC_FILE)
