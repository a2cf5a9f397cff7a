# ============================================================================
# config.mk
# Walker partition flow settings
# ============================================================================

STW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
WALKER_DIR := $(STW_ROOT)/flow/stw_walker
COMMON_DIR := $(STW_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = stw_walker
export DESIGN_NICKNAME = stw_walker

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(STW_ROOT)/rtl/common/stw_pkg.sv \
                            $(filter-out %/stw_pkg.sv,$(wildcard $(STW_ROOT)/rtl/common/*.sv)) \
                            $(wildcard $(STW_ROOT)/rtl/walker/*.sv)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(STW_ROOT)/constraints/stw_walker_func.sdc

# The SDC then leaves scan_en and test_mode free, so shift paths get repaired
export SCAN_PINS_FREE     = 1

# SRAMs are black boxes from their LEF and Liberty
WALKER_MACROS = fakeram_256x128 fakeram7_64x256 fakeram7_128x64 fakeregfile_64x64

export ADDITIONAL_LEFS = $(foreach macro,$(WALKER_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(WALKER_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first gives the flops and clock buffers; SLVT stays under 28% of cells
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Line buffers are flops by design: 24 lines of 512 bits at most
export SYNTH_MEMORY_MAX_BITS  = 12288

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Outline from the first synthesis at 54% starting utilization: 7,725 um2 of
# cells with scan flops, 8,130 um2 of macros and about 100 um2 of taps over a
# 29,550 um2 core. The core is 394 rows (106.38 um) deep, so a corridor of
# 22.38 um runs under the 84 um data macros; about 450 nets cross under D0
# and D2, and 14 um proved too little for them. The die width keeps M5 pins
# on track in the mirrored copies (0.216 plus a multiple of 0.432 um).
export DIE_AREA  = 0 0 278.856 107.46
export CORE_AREA = 0.54 0.54 278.316 106.92

# Channel A holds bits 0 to 127 of every line buffer with its read
# multiplexer, the S6 and S7 stages of those bits and half of the key
# compare. Channel B holds bits 128 to 384, the other half of the compare,
# the action select and the retire register; its 403 pins need 41 um at two
# M5 tracks each. D3 stores only the valid bit, and the gap in front of its
# pins holds its tie cells and address buffers.
export WALKER_CHANNEL_WIDTHS = 20.52 41.04 4.32

export POST_FLOORPLAN_TCL  = $(COMMON_DIR)/scan_swap.tcl
export IO_CONSTRAINTS      = $(WALKER_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(WALKER_DIR)/macros.tcl

# Halos: 1.08 um at the sides leaves the via landings of the M4 pin column
# clear; two rows above and below are enough, since those edges carry no pins.
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 0.54

# The macro placer then finds every macro fixed and places nothing
export RTLMP_ARGS          = -halo_width 1.08 -halo_height 0.54 -report_directory $(OBJECTS_DIR)/rtlmp

# The top runs about 1,240 bus wires past each pair on M6 and M4. Over the
# spine-side bands of both walkers and the 12 um spine that needs bands of
# 38.88 um (144 rows) at about 75% of the tracks, so the top's via stacks
# stay above that height.
export PDN_TCL             = $(WALKER_DIR)/pdn.tcl
export POST_PDN_TCL        = $(WALKER_DIR)/pdn_pins.tcl
export WALKER_BUS_BAND     = 38.88

# One row of the top's stacks for each rail lands in an 8 um window of pin
# shapes inside the band (pdn_pins.tcl), starting this high
export WALKER_BAND_FEED    = 10.8

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                  = 0.62
export SKIP_REPORT_METRICS            = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(COMMON_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL                = $(WALKER_DIR)/post_resize.tcl
export POST_DETAIL_PLACE_TCL          = $(COMMON_DIR)/supplies.tcl
export SCAN_CHAINS                    = 8
export IO_PLACER_V                    = M5
export IO_PLACER_H                    = M4

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The post-tree hook reads the constraints again with the tree in place and
# repairs timing there, so the stock repair inside the tree step is skipped.
# It also repeats the corridor repeaters for nets that the tree and the
# repair make.
# Flat timing at the top reads hold inside a walker 4 to 6 ps worse than the
# walker alone, which the hold margin covers.
export PRE_CTS_TCL            = $(WALKER_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(WALKER_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STW_SDC                = $(STW_ROOT)/constraints/stw_walker_func.sdc
export SETUP_SLACK_MARGIN     = 10

# Repair keeps the corridor repeaters, which carry nets under D0 and D2
export SKIP_BUFFER_REMOVAL    = 1

# Extraction read the worst hold path 5.4 ps below the global route's
# estimate (+3.9 to -1.5 ps in run 108), on top of the flat gap above, and
# no post-route repair runs, so hold is met here with 12 ps to spare.
export HOLD_SLACK_MARGIN      = 12

# Extraction reads the worst pin of a net up to 41% above the global
# route's estimate wherever that estimate is 200 ps or more (run 124). The
# router chains the loads of high-fanout nets, which adds path resistance,
# and long corridor wires carry more coupling than estimated. Repair
# therefore keeps 35% below the limit (208 ps, 293 ps after that gap).
export SLEW_MARGIN            = 35

# A port register clocked further than this ahead of the mean of all
# registers gets a clock delay at its own pin (port_clocks.tcl), after the
# gates of early port register branches have had theirs (gated_skew.tcl).
# It leaves 15 ps of the 50 ps port skew limit for the gap between the tree
# step and sign-off.
export PORT_SKEW_MARGIN       = 35

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M5
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(WALKER_DIR)/fastroute.tcl

# After the clock tree a few dozen overflows stay at the two macro corners
# where the corridor under D0 and D2 and the space under the key macro meet
# the channels (28 after 15 rounds and 43 after 30). The detailed router
# clears such local overflow, so the walker's own global route step
# (global_route.tcl) goes on with them.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 15 -congestion_report_iter_step 5 -verbose -allow_congestion

# Setup margin of the threshold voltage swaps on the routed walker, in ps
# (vt_eco.tcl)
export VT_SETUP_MARGIN       = 5

# Route repair on extracted parasitics (route_eco.tcl). Sign-off read the
# walker's worst register clock at 69.9 ps at the typical corner, where this
# step reads 74.9 ps at the slow corner (run 87), so the 60 ps limit is about
# 64 ps here; buffering from 55 ps leaves room for the extraction gap.
# The buffer delays its register against the balanced tree, so it is SLVT,
# the fastest: with LVT, the one buffered register missed hold on its scan
# input by 0.1 ps at sign-off once setup had made it SLVT (run 98).
export CLOCK_SLEW_SLOW       = 55
export CLOCK_SINK_BUFFER     = BUFx4_ASAP7_75t_SL

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The regfile macro ships no layout, so its cell stays empty in the GDS
export GDS_ALLOW_EMPTY = fake.*
