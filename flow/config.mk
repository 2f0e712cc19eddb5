# Crimson-SAFT on IHP SG13G2, for OpenROAD-flow-scripts

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = saft
export DESIGN_NICKNAME = saft
export VERILOG_FILES = $(SAFT_RTL)
export SDC_FILE = constraints/func.sdc
export SAFT_SDC = constraints/func.sdc
export SAFT_TEST_FREE = 1
export NUM_CORES ?= 8

# Libraries
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SAFT_MACROS = RM_IHPSG13_2P_1024x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SAFT_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SAFT_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SAFT_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SAFT_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# The RTL instantiates the scan clock gate sg13g2_slgcp_1, which the platform lists as dont-use.
override DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = $(SAFT_PERIOD_PS)

# Floorplan
# The outline is release 1.0's, given explicitly so that chip integration can put any later release
# in its place: die 3,534.045 x 1,034.725 um and the core inside it. Release 1.0 sized the core at
# 52% utilization of a 3.5:1 core from the synthesized area, which gave these figures.
export PRE_FLOORPLAN_TCL = flow/setup.tcl
export DIE_AREA = 0 0 3534.045 1034.725
export CORE_AREA = 17.76 18.9 3516.48 1016.82
export MAKE_TRACKS = flow/tracks.tcl
export FASTROUTE_TCL = flow/route.tcl
export POST_FLOORPLAN_TCL = flow/scan.tcl
export MACRO_PLACEMENT_TCL = flow/floorplan.tcl
export SAFT_MACRO_HALO = 20
export SAFT_IMAGE_CHANNEL = 500
export SAFT_RECORD_CHANNEL = 200
export TAPCELL_TCL = flow/rows.tcl
export PDN_TCL = flow/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export PRE_IO_PLACEMENT_TCL = flow/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/global_place.tcl
export POST_GLOBAL_PLACE_TCL = flow/spares.tcl
export SAFT_SPARE_PLAN = flow/spares.plan
export POST_DETAIL_PLACE_TCL = flow/place.tcl
export SAFT_SYNC_FIRST = *stage_first*
export TNS_END_PERCENT = 100
# Repairs leave room for the routed wires: the first routed run missed the SRAM pins' 0.595 ns slew
# and 64 fF load limits by up to 19% and fast-corner hold at an SRAM address by 31 ps.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export HOLD_SLACK_MARGIN = 0.15
# Longest data slew at the slow corner once the clock tree is built, in ns (flow/clock.tcl)
export SAFT_DATA_SLEW = 1.0
# An input whose gates allow less than this much chip-level Metal2 to Metal5 wire, in um, gets a
# diode. It is the block's half perimeter of 4.6 mm, rounded up.
export SAFT_ANTENNA_LENGTH = 5000

# Clock tree
# The Liberty fanout limit of 8 binds the tree's leaves and root too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 200
export CTS_CLUSTER_DIAMETER = 50
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/trunk.tcl
export POST_CTS_TCL = flow/clock.tcl
# A power of two of trunk taps, and the longest trunk wire between two buffers in um
export SAFT_TRUNK_TAPS = 16
export SAFT_TRUNK_SPAN = 450
# Buffers of the tree builder's local trees, the root of each, the leaf that drives a cluster of
# eight, the buffer that splits a net over the fanout limit and the delay that balances a branch
export SAFT_CLOCK_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export SAFT_CLOCK_ROOT_BUFFER = sg13g2_buf_4
export SAFT_CLOCK_TREE_BUFFER = sg13g2_buf_4
export SAFT_CLOCK_LEAF_BUFFER = sg13g2_buf_2
export SAFT_CLOCK_SPLIT_BUFFER = sg13g2_buf_4
export SAFT_CLOCK_DELAY_BUFFER = sg13g2_buf_2
export SAFT_CLOCK_DUMMY_LOADS = 0
# Longest slew at a clock pin at the slow corner, in ns (flow/clock_slew.tcl)
export SAFT_CLOCK_SLEW = 0.15

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/global_route.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export POST_DETAIL_ROUTE_TCL = flow/eco.tcl
