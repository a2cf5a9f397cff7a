# ============================================================================
# top.mk
# Top level flow targets
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

TOP_BUILD   := $(BUILD)/hagfish_stw
TOP_RESULTS := $(TOP_BUILD)/results/asap7/hagfish_stw/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/hagfish_stw/base
TOP_CORES   ?= 3

# The walker's views: LEF, and Liberty for each corner. Synthesis and
# placement read the placed walker's views, with an ideal clock. The clock
# tree and the global route read the views of the walker's own tree, with
# its insertion delay on placement estimates, and the detailed route and
# every later stage read the routed walker's.
TOP_WALKER_VIEWS       ?= $(abspath $(BUILD)/stw_walker/views)
TOP_WALKER_VIEWS_CTS   ?= $(abspath $(BUILD)/stw_walker/views-cts)
TOP_WALKER_VIEWS_FINAL ?= $(abspath $(BUILD)/stw_walker/views-final)

# DFFHQx4 has no scan twin; the platform overwrites a DONT_USE_CELLS set in
# the design's configuration, so it goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The platform's stage goals must run in order, whatever -j this make has.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/hagfish_stw/config.mk \
  WORK_HOME=$(abspath $(TOP_BUILD)) \
  NUM_CORES=$(TOP_CORES) \
  DONT_USE_CELLS="$(TOP_DONT_USE)" \
  $(if $(TOP_SOURCES),TOP_SOURCES="$(TOP_SOURCES)")

TOP_EARLY = $(TOP_ORFS) WALKER_VIEWS=$(TOP_WALKER_VIEWS)

# The platform's own targets would rebuild synthesis once the views change,
# so the later stages call its do- targets, which check no inputs.
TOP_MID  = $(TOP_ORFS) WALKER_VIEWS=$(TOP_WALKER_VIEWS_CTS)
TOP_LATE = $(TOP_ORFS) WALKER_VIEWS=$(TOP_WALKER_VIEWS_FINAL)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-drt top-route top-final
.PHONY: top-ci top-report top-image top-image-routed top-ir top-congestion top-clean

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
top-synth:
	$(TOP_EARLY) synth
	cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_BUILD)/synth.v
	cp $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth.odb

top-floorplan: top-synth
	$(TOP_EARLY) floorplan
	cp $(TOP_RESULTS)/2_floorplan.odb $(TOP_BUILD)/floorplan.odb

top-place: top-floorplan
	$(TOP_EARLY) place
	cp $(TOP_RESULTS)/3_place.odb $(TOP_BUILD)/placed.odb
	cp $(TOP_RESULTS)/3_place.sdc $(TOP_BUILD)/placed.sdc

top-cts: top-place walker-views-cts
	$(TOP_MID) do-cts

# The project's own global route step, with repair on the route's parasitics
top-grt: top-cts
	$(TOP_MID) run RUN_SCRIPT=$(CURDIR)/flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt

# Detailed route, the route repair on extracted parasitics (route_eco.tcl,
# as in the walker) when TOP_ROUTE_REPAIR is 1, then threshold voltage swaps,
# which move no wire (vt_eco.tcl)
TOP_ROUTE_REPAIR ?= 0
TOP_CLEARED       = $(abspath $(TOP_RESULTS))/route_eco_cleared.txt

define top_route_repair
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	rm -f $(TOP_CLEARED)
	for attempt in 1 2; do \
	  $(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_eco_route_$$attempt ROUTE_ECO_CLEARED=$(TOP_CLEARED) \
	    ROUTE_ECO_FULL=$$((attempt - 1)) && break; \
	  if [ $$attempt -eq 2 ] || [ ! -s $(TOP_CLEARED) ]; then exit 1; fi; \
	done
endef

# The detailed route reads no timing, so it runs on the clock tree's views
# beside the walker's last stages
top-drt: top-grt
	$(TOP_MID) do-5_2_route

top-route: top-drt walker-views-final
	$(if $(filter 1,$(TOP_ROUTE_REPAIR)),$(top_route_repair))
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_2_vt_eco
	$(TOP_LATE) do-5_3_fillcell do-5_route do-5_route.sdc

top-final: top-route
	$(TOP_LATE) do-finish do-gds

# ----------------------------------------------------------------------------
# Checks and reports on the placed database
# ----------------------------------------------------------------------------
top-ci: $(TOP_BUILD)/placed.odb
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl \
	  RUN_LOG_NAME_STEM=flow_checks_func CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/hagfish_stw_func.sdc
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl \
	  RUN_LOG_NAME_STEM=flow_checks_shift CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/hagfish_stw_shift.sdc CHECK_ENDPOINTS=0

top-report: $(TOP_BUILD)/placed.odb
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/hagfish_stw_func.sdc

top-image: $(TOP_BUILD)/placed.odb
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/hagfish_stw/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image CHECK_DATABASE=$(abspath $<) \
	  IMAGE=$(abspath $(BUILD))/flow-top/hagfish_stw_placed.png

top-image-routed:
	$(TOP_LATE) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image_routed CHECK_DATABASE=$(abspath $(TOP_RESULTS))/6_final.odb \
	  IMAGE=$(abspath $(BUILD))/flow-top/hagfish_stw_routed.png IMAGE_ROUTED=1

# Each walker at 100 mW: its own analysis gives 99 mW at the slow corner
top-ir: $(TOP_BUILD)/placed.odb
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/hagfish_stw/ir.tcl \
	  RUN_LOG_NAME_STEM=top_ir CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/hagfish_stw_func.sdc TOP_WALKER_WATTS=0.100

top-congestion: $(TOP_BUILD)/placed.odb
	$(TOP_EARLY) run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl \
	  RUN_LOG_NAME_STEM=top_congestion CHECK_DATABASE=$(abspath $<) \
	  IMAGE=$(abspath $(BUILD))/flow-top/hagfish_stw_congestion.png

top-clean:
	rm -rf $(TOP_BUILD)
