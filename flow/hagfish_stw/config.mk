# ============================================================================
# config.mk
# Top level flow settings
# ============================================================================

STW_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_DIR    := $(STW_ROOT)/flow/hagfish_stw
COMMON_DIR := $(STW_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = hagfish_stw
export DESIGN_NICKNAME = hagfish_stw

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
TOP_SOURCES ?= $(wildcard $(STW_ROOT)/rtl/top/*.sv)

export VERILOG_FILES      = $(STW_ROOT)/rtl/common/stw_pkg.sv \
                            $(filter-out %/stw_pkg.sv,$(wildcard $(STW_ROOT)/rtl/common/*.sv)) \
                            $(TOP_SOURCES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(STW_ROOT)/constraints/hagfish_stw_func.sdc

# The SDC then leaves scan_en free, so its net gets buffered
export SCAN_PINS_FREE     = 1

# ----------------------------------------------------------------------------
# Walker views
# ----------------------------------------------------------------------------
# The walker is a black box from its abstract; its RTL is never read here.
WALKER_VIEWS ?= $(STW_ROOT)/build/stw_walker/views

export ADDITIONAL_LEFS = $(WALKER_VIEWS)/stw_walker.lef
export ADDITIONAL_LIBS = $(WALKER_VIEWS)/stw_walker_slow.lib

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(WALKER_VIEWS)/stw_walker_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(WALKER_VIEWS)/stw_walker_fast.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# LVT first gives the flops and clock buffers, as in the walker
export ASAP7_USE_VT           = LVT RVT SLVT
export SYNTH_SCRIPT           = $(COMMON_DIR)/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ABC_AREA               = 0
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_MEMORY_MAX_BITS  = 1024

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Synchronizer first stages and the reset synchronizers stay plain flops
export POST_FLOORPLAN_TCL   = $(COMMON_DIR)/scan_swap.tcl
export SCAN_EXCLUDE         = *meta_q* *reset_sync*
export SCAN_CHAINS          = 4
export SCAN_CHAINS_BY_CLOCK = clk 3 apb_clk 1

# The walkers' chains take scan bits 0 to 31, so the top's own start at 32
export SCAN_CHAIN_FIRST     = 32

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The centre column holds all of the top's logic. At 45% its 5,900 um2 of
# placed cells (scan flops and placement buffers in) fill 63 um of the
# 210.6 um core height, and its north edge carries 686 pins at two M5
# tracks, 66 um. The rest is room for the drops of the spine buses.
export TOP_CENTRE_MIN = 100.0

# The rest of the outline follows from the walker's size in outline.py
TOP_OUTLINE := $(shell python3 $(TOP_DIR)/outline.py $(WALKER_VIEWS)/stw_walker.lef $(TOP_CENTRE_MIN))

export DIE_AREA  = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

# The walker's data block: four data macros of 16.72 um, channels A and B of
# 20.52 and 41.04 um and the 4.32 um gap before D3, 132.76 um from its inner
# end and 84 um deep from its outer core edge, 0.54 um inside the walker
export TOP_DATA_SPAN  = 133.0
export TOP_DATA_DEPTH = 85.0

export IO_CONSTRAINTS      = $(TOP_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/walkers.tcl
export MACRO_ROWS_HALO_X   = 0.54
export MACRO_ROWS_HALO_Y   = 0.27
export PDN_TCL             = $(TOP_DIR)/pdn.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY                 = 0.40
export IO_PLACER_V                   = M5
export IO_PLACER_H                   = M4 M6
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL         = $(COMMON_DIR)/supplies.tcl
export POST_RESIZE_TCL               = $(TOP_DIR)/post_resize.tcl

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# As in the walker: the constraints are read again on the built tree. The
# tree builder sees only the top's registers and clock gates. The post-tree
# step feeds the walker pins from a repeated branch of their own and delays
# the whole top tree at the clock port until the top's registers meet the
# walkers' mean register arrival from their views.
export PRE_CTS_TCL            = $(TOP_DIR)/pre_cts.tcl
export POST_CTS_TCL           = $(TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export STW_SDC                = $(STW_ROOT)/constraints/hagfish_stw_func.sdc
export SETUP_SLACK_MARGIN     = 10

# A margin of 12 ps made the clock tree's repair insert 5,902 hold buffers,
# most on the buses into the walkers, and the global route then read setup
# -166.6 ps (run 133). With 6 ps the routed top met setup and missed hold
# by 3.7 ps at only three scan inputs into the walkers (run 125), which the
# threshold voltage stage after the route can mend.
export HOLD_SLACK_MARGIN      = 6

# Buffer removal in repair_timing crashed the global route step of run 133
# (signal 11 in grt::GlobalRouter::removeNet under UnbufferMove), so repair
# keeps every buffer, as in the walker
export SKIP_BUFFER_REMOVAL    = 1

# The spine's repeater nets (about 220 um, a BUFx2 driving both walkers of
# a pair) came out of the detailed route up to 17% over the slew limit
# that repair had met on the global route's estimate (0.375 against 0.32 ns).
# With a 20% margin 23 pins were still over it in run 94, on nets that
# extraction read up to 55% heavier than the estimate, so the margin is 40%.
export SLEW_MARGIN            = 40

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(TOP_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_DIR)/fastroute.tcl

# Route repair on extracted parasitics (route_eco.tcl). Sign-off read the
# walker's worst register clock at 69.9 ps at the typical corner, where this
# step reads 74.9 ps at the slow corner (run 87), so the 60 ps limit is about
# 64 ps here; buffering from 55 ps leaves room for the extraction gap.
export CLOCK_SLEW_SLOW       = 55
export CLOCK_SINK_BUFFER     = BUFx4_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Finishing
# ----------------------------------------------------------------------------
# The walkers' layout comes from the walker's own GDS
WALKER_GDS ?= $(STW_ROOT)/build/stw_walker/results/asap7/stw_walker/base/6_final.gds
export ADDITIONAL_GDS       = $(WALKER_GDS)
export GDS_ALLOW_EMPTY      = fake.*
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_rc.tcl
