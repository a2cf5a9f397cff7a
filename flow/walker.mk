# ============================================================================
# walker.mk
# Walker partition flow targets
# ============================================================================

BUILD     ?= build
FLOW_HOME ?= /opt/orfs/flow

WALKER_BUILD   := $(BUILD)/stw_walker
WALKER_RESULTS := $(WALKER_BUILD)/results/asap7/stw_walker/base
WALKER_CORES   ?= 6

# DFFHQx4 has no scan twin; the platform overwrites a DONT_USE_CELLS set in
# the design's configuration, so it goes on the command line. The platform
# bars every fractional-drive (xp) cell; the hold buffers HB1xp67 to HB4xp67
# are left free, since a hold repair needs far fewer of them than of BUFx2.
WALKER_DONT_USE := *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* \
                   *xp75_ASAP7* INVxp67* NAND2xp67* NOR2xp67* AOI31xp67* OAI31xp67* \
                   SDF* ICG* DFFHQx4*

# The platform's stage goals must run in order, whatever -j this make has.
WALKER_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/stw_walker/config.mk \
  WORK_HOME=$(abspath $(WALKER_BUILD)) \
  NUM_CORES=$(WALKER_CORES) \
  DONT_USE_CELLS="$(WALKER_DONT_USE)"

# ----------------------------------------------------------------------------
# Inputs of each stage
# ----------------------------------------------------------------------------
# Synthesis settings sit in config.mk with the rest, which would rerun
# synthesis on every floorplan change: after changing one, delete synth.v.
WALKER_SYNTH_IN = $(wildcard rtl/common/*.sv rtl/walker/*.sv) flow/common/synth.tcl
WALKER_FLOOR_IN = flow/stw_walker/config.mk flow/common/scan_swap.tcl \
                  $(addprefix flow/stw_walker/,floorplan.tcl macros.tcl pins.tcl pdn.tcl pdn_pins.tcl)
WALKER_PLACE_IN = flow/common/scan_stitch.tcl flow/common/supplies.tcl flow/stw_walker/corridor.tcl \
                  flow/stw_walker/post_resize.tcl
WALKER_CTS_IN   = flow/common/pre_cts.tcl flow/stw_walker/pre_cts.tcl flow/stw_walker/clock_rooms.tcl \
                  flow/stw_walker/post_cts.tcl flow/common/port_clocks.tcl flow/stw_walker/gated_skew.tcl \
                  flow/stw_walker/corridor.tcl

.PHONY: walker-synth walker-floorplan walker-place walker-cts walker-grt walker-drt walker-repair walker-eco walker-setup-eco walker-route walker-final
.PHONY: walker-ci walker-ci-func walker-ci-shift walker-report walker-image walker-image-routed walker-congestion walker-clean

walker-synth:     $(WALKER_BUILD)/synth.odb
walker-floorplan: $(WALKER_BUILD)/floorplan.odb
walker-place:     $(WALKER_BUILD)/placed.odb
walker-cts:       $(WALKER_BUILD)/cts.odb
walker-grt:       $(WALKER_BUILD)/grt.odb
walker-drt:       $(WALKER_BUILD)/drt.odb
walker-repair:    $(WALKER_BUILD)/repaired.odb
walker-eco:       $(WALKER_BUILD)/eco.odb
walker-setup-eco: $(WALKER_BUILD)/setup.odb
walker-route:     $(WALKER_BUILD)/routed.odb
walker-final:     $(WALKER_BUILD)/final.odb

# ----------------------------------------------------------------------------
# Input stamps
# ----------------------------------------------------------------------------
# A stamp holds the checksums of a stage's inputs and is rewritten only when
# their content changes, so a fresh checkout reruns no stage that is current.
define input_stamp
$(WALKER_BUILD)/$(1).inputs: FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$; sha256sum $(2) >$$$$new; \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

$(eval $(call input_stamp,synth,$(WALKER_SYNTH_IN)))
$(eval $(call input_stamp,constraints,constraints/stw_walker_func.sdc))
$(eval $(call input_stamp,netlist,$(WALKER_BUILD)/synth.v))
$(eval $(call input_stamp,floorplan,$(WALKER_FLOOR_IN)))
$(eval $(call input_stamp,place,$(WALKER_PLACE_IN)))
$(eval $(call input_stamp,cts,$(WALKER_CTS_IN)))
$(eval $(call input_stamp,grt,flow/common/global_route.tcl flow/stw_walker/fastroute.tcl))
$(eval $(call input_stamp,repair,flow/common/route_eco.tcl flow/common/route_eco_route.tcl \
                                  flow/common/port_clocks.tcl flow/common/extract.tcl))
$(eval $(call input_stamp,eco,flow/common/vt_eco.tcl flow/common/extract.tcl))
$(eval $(call input_stamp,setup,flow/common/setup_eco.tcl flow/common/route_eco_route.tcl \
                                 flow/common/extract.tcl))

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
$(WALKER_BUILD)/synth.v: $(WALKER_BUILD)/synth.inputs
	$(WALKER_ORFS) do-yosys-canonicalize do-yosys
	cp $(WALKER_RESULTS)/1_2_yosys.v $@

# The later stages follow the netlist's content, so a change to the synthesis
# script that leaves the netlist as it was reruns nothing after Yosys
$(WALKER_BUILD)/netlist.inputs: $(WALKER_BUILD)/synth.v

# The constraints enter the database here, so a change to them alone skips Yosys
$(WALKER_BUILD)/synth.odb: $(WALKER_BUILD)/netlist.inputs $(WALKER_BUILD)/constraints.inputs
	cp constraints/stw_walker_func.sdc $(WALKER_RESULTS)/1_2_yosys.sdc
	$(WALKER_ORFS) do-1_synth
	cp $(WALKER_RESULTS)/1_synth.odb $@

$(WALKER_BUILD)/floorplan.odb: $(WALKER_BUILD)/synth.odb $(WALKER_BUILD)/floorplan.inputs
	$(WALKER_ORFS) do-floorplan
	cp $(WALKER_RESULTS)/2_floorplan.odb $@

$(WALKER_BUILD)/placed.odb: $(WALKER_BUILD)/floorplan.odb $(WALKER_BUILD)/place.inputs
	$(WALKER_ORFS) do-place
	cp $(WALKER_RESULTS)/3_place.sdc $(WALKER_BUILD)/placed.sdc
	cp $(WALKER_RESULTS)/3_place.odb $@

$(WALKER_BUILD)/cts.odb: $(WALKER_BUILD)/placed.odb $(WALKER_BUILD)/cts.inputs
	$(WALKER_ORFS) do-cts
	cp $(WALKER_RESULTS)/4_cts.odb $@

# The project's own global route step (flow/common/global_route.tcl)
$(WALKER_BUILD)/grt.odb: $(WALKER_BUILD)/cts.odb $(WALKER_BUILD)/grt.inputs
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt
	cp $(WALKER_RESULTS)/5_1_grt.odb $@

$(WALKER_BUILD)/drt.odb: $(WALKER_BUILD)/grt.odb
	$(WALKER_ORFS) do-5_2_route
	cp $(WALKER_RESULTS)/5_2_route.odb $@

# Hold and slew buffers and port register clock delays on extracted
# parasitics, with only the changed nets routed again (route_eco.tcl). The
# detailed route runs in sessions of their own (route_eco_route.tcl); after
# a stop at DRT-1231 the second attempt routes every signal net again in the
# kept guides.
WALKER_CLEARED = $(abspath $(WALKER_RESULTS))/route_eco_cleared.txt

$(WALKER_BUILD)/repaired.odb: $(WALKER_BUILD)/drt.odb $(WALKER_BUILD)/repair.inputs
	cp $< $(WALKER_RESULTS)/5_2_route.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	rm -f $(WALKER_CLEARED)
	for attempt in 1 2; do \
	  $(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_route_eco_route_$$attempt ROUTE_ECO_CLEARED=$(WALKER_CLEARED) \
	    ROUTE_ECO_FULL=$$((attempt - 1)) && break; \
	  if [ $$attempt -eq 2 ] || [ ! -s $(WALKER_CLEARED) ]; then exit 1; fi; \
	done
	cp $(WALKER_RESULTS)/5_2_route.odb $@

# Threshold voltage swaps on extracted parasitics, which move no wire
# (vt_eco.tcl). The route repair runs ahead of them only with
# WALKER_ROUTE_REPAIR = 1, since its detailed route has not yet been seen to
# end on a full build.
WALKER_ROUTE_REPAIR ?= 0
WALKER_ECO_FROM := $(if $(filter 1,$(WALKER_ROUTE_REPAIR)),$(WALKER_BUILD)/repaired.odb,$(WALKER_BUILD)/drt.odb)

# Hold margin of the swaps, in ps: sign-off read an output hold path 1.8 ps
# worse than the step did in run 116 (-1.7 against +0.06 ps)
WALKER_VT_HOLD_MARGIN = 3

# Setup margin of the swaps, in ps: sign-off read config_data[31] into the
# configuration port register at -0.73 ps in run 140, where the step's
# worst setup slack was +8.98 ps. The step reads that path at +20.0 ps,
# because its port reference register is clocked 20.8 ps earlier than
# sign-off's, so this margin alone does not reach it.
WALKER_VT_SETUP_MARGIN = 10

$(WALKER_BUILD)/eco.odb: $(WALKER_ECO_FROM) $(WALKER_BUILD)/eco.inputs
	cp $< $(WALKER_RESULTS)/5_2_route.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_2_vt_eco \
	  VT_HOLD_MARGIN=$(WALKER_VT_HOLD_MARGIN) VT_SETUP_MARGIN=$(WALKER_VT_SETUP_MARGIN)
	cp $(WALKER_RESULTS)/5_2_route.odb $@

# Port register clock delays, far clock sink buffers and setup repair on
# extracted parasitics for the endpoints that the swaps leave, with hold
# kept (setup_eco.tcl), then the changed nets routed: again with the net of
# a pin that stopped the router at DRT-1231, and last every signal net in
# the kept guides (route_eco_route.tcl). Run 134 stopped at DRT-1231 in
# its first two attempts, so this stage has not been seen to end.
WALKER_SETUP_ECO_MARGIN      = 5
WALKER_SETUP_ECO_HOLD_MARGIN = 3

$(WALKER_BUILD)/setup.odb: $(WALKER_BUILD)/eco.odb $(WALKER_BUILD)/setup.inputs
	cp $< $(WALKER_RESULTS)/5_2_route.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/setup_eco.tcl RUN_LOG_NAME_STEM=5_2_setup_eco \
	  SETUP_ECO_MARGIN=$(WALKER_SETUP_ECO_MARGIN) SETUP_ECO_HOLD_MARGIN=$(WALKER_SETUP_ECO_HOLD_MARGIN)
	rm -f $(WALKER_CLEARED)
	for attempt in 1 2 3; do \
	  $(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_route.tcl \
	    RUN_LOG_NAME_STEM=5_2_setup_eco_route_$$attempt ROUTE_ECO_CLEARED=$(WALKER_CLEARED) \
	    ROUTE_ECO_FULL=$$((attempt / 3)) && break; \
	  if [ $$attempt -eq 3 ] || [ ! -s $(WALKER_CLEARED) ]; then exit 1; fi; \
	done
	cp $(WALKER_RESULTS)/5_2_route.odb $@

# The fill starts from the threshold voltage database, or from the clock
# and setup ECO stage's with WALKER_SETUP_ECO = 1, since the incremental
# route of that stage has not yet been seen to end.
WALKER_SETUP_ECO ?= 0
WALKER_FILL_FROM := $(if $(filter 1,$(WALKER_SETUP_ECO)),$(WALKER_BUILD)/setup.odb,$(WALKER_BUILD)/eco.odb)
$(WALKER_BUILD)/routed.odb: $(WALKER_FILL_FROM)
	cp $< $(WALKER_RESULTS)/5_2_route.odb
	$(WALKER_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(WALKER_RESULTS)/5_route.odb $@

# Density fill, the final report, the merged GDS and the netlist
$(WALKER_BUILD)/final.odb: $(WALKER_BUILD)/routed.odb
	$(WALKER_ORFS) do-finish do-gds
	cp $(WALKER_RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# Checks and reports on the placed database
# ----------------------------------------------------------------------------
# CI fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply.
# The two modes' checks are independent, so make -j2 runs them side by side.
walker-ci: walker-ci-func walker-ci-shift

walker-ci-func: $(WALKER_BUILD)/placed.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl \
	  RUN_LOG_NAME_STEM=flow_checks_func CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/stw_walker_func.sdc

walker-ci-shift: $(WALKER_BUILD)/placed.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/flow_checks.tcl \
	  RUN_LOG_NAME_STEM=flow_checks_shift CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/stw_walker_shift.sdc CHECK_ENDPOINTS=0

walker-report: $(WALKER_BUILD)/placed.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl \
	  RUN_LOG_NAME_STEM=report_placed CHECK_DATABASE=$(abspath $<) \
	  CHECK_SDC=$(CURDIR)/constraints/stw_walker_func.sdc

walker-image: $(WALKER_BUILD)/placed.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image CHECK_DATABASE=$(abspath $<) \
	  IMAGE=$(abspath $(BUILD))/flow/stw_walker_placed.png

# The final database is read as it stands, so that a picture never starts a route
walker-image-routed:
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/layout_image.tcl \
	  RUN_LOG_NAME_STEM=layout_image_routed CHECK_DATABASE=$(abspath $(WALKER_BUILD)/final.odb) \
	  IMAGE=$(abspath $(BUILD))/flow/stw_walker_routed.png IMAGE_ROUTED=1

walker-congestion: $(WALKER_BUILD)/placed.odb
	$(WALKER_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion CHECK_DATABASE=$(abspath $<) \
	  IMAGE=$(abspath $(BUILD))/flow/stw_walker_congestion.png

walker-clean:
	rm -rf $(WALKER_BUILD)
