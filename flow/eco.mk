# ============================================================================
# eco.mk
# Generation compare ECO on the walker partition
# ============================================================================

ECO_BUILD   := $(BUILD)/eco
ECO_SOURCE  := $(ECO_BUILD)/src
ECO_WALKER  := $(ECO_BUILD)/stw_walker
ECO_RESULTS := $(ECO_WALKER)/results/asap7/stw_walker/base
ECO_PATCHES := eco/rtl.patch eco/doc.patch eco/bench.patch

# Routed walker that the ECO starts from
ECO_FROM_RESULTS ?= $(WALKER_RESULTS)

# The walker's own flow, run in the patched copy
ECO_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(ECO_SOURCE))/flow/stw_walker/config.mk \
  WORK_HOME=$(abspath $(ECO_WALKER)) \
  NUM_CORES=$(WALKER_CORES) \
  DONT_USE_CELLS="$(WALKER_DONT_USE)"

.PHONY: eco-source eco-synth eco-walker-cones eco-walker-drt eco-walker-repair
.PHONY: eco-walker-vt eco-walker-route eco-walker-final eco-walker-gds eco-clean

eco-source:        $(ECO_BUILD)/source.done
eco-synth:         $(ECO_WALKER)/synth.v
eco-walker-cones:  $(ECO_WALKER)/cones.odb
eco-walker-drt:    $(ECO_WALKER)/drt.odb
eco-walker-repair: $(ECO_WALKER)/repaired.odb
eco-walker-vt:     $(ECO_WALKER)/vt.odb
eco-walker-route:  $(ECO_WALKER)/routed.odb
eco-walker-final:  $(ECO_WALKER)/final.odb
eco-walker-gds:    $(ECO_WALKER)/final.odb

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy is rebuilt only when a tracked file or a patch changes. Every hunk
# must apply exactly where it was made, so an offset or a fuzz fails too.
ECO_TRACKED = $(shell git ls-files)

$(ECO_BUILD)/source.inputs: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $(ECO_TRACKED) >$$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_BUILD)/source.done: $(ECO_BUILD)/source.inputs
	rm -rf $(ECO_SOURCE) $@
	mkdir -p $(ECO_SOURCE)
	git ls-files -z | tar --null -T - -cf - | tar -xf - -C $(ECO_SOURCE)
	for patch in $(ECO_PATCHES); do \
	  echo "eco-source: $$patch"; \
	  patch -d $(ECO_SOURCE) -p1 -F0 --no-backup-if-mismatch <$$patch >$(ECO_BUILD)/patch.log 2>&1; \
	  status=$$?; cat $(ECO_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|FAILED|reject' $(ECO_BUILD)/patch.log; then \
	    echo "eco-source: $$patch does not apply exactly"; exit 1; \
	  fi; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched walker
# ----------------------------------------------------------------------------
# Only the copy's RTL and synthesis script rerun Yosys. As in walker.mk, a
# changed synthesis setting in config.mk needs synth.v deleted.
$(ECO_BUILD)/synth.inputs: $(ECO_BUILD)/source.done FORCE
	@new=$@.$$$$; (cd $(ECO_SOURCE) && sha256sum $(WALKER_SYNTH_IN)) >$$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(ECO_WALKER)/synth.v: $(ECO_BUILD)/synth.inputs
	$(ECO_ORFS) do-yosys-canonicalize do-yosys
	cp $(ECO_RESULTS)/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Cones on the frozen routed walker
# ----------------------------------------------------------------------------
# The start is kept beside the results, since the fill stage below writes
# 5_route.odb again. Its constraints also stand in for 5_1_grt.sdc, which the
# repair, route and threshold voltage scripts read.
ECO_REGISTERS ?= $(CURDIR)/eco/registers.txt
ECO_CONES_IN  = flow/common/eco_cones.py flow/common/eco_netlist.py eco/registers.txt

$(ECO_WALKER)/start.odb: $(ECO_FROM_RESULTS)/5_route.odb
	mkdir -p $(@D)
	cp $(ECO_FROM_RESULTS)/5_route.sdc $(ECO_WALKER)/start.sdc
	cp $< $@

$(ECO_WALKER)/cones.odb: $(ECO_WALKER)/start.odb $(ECO_WALKER)/synth.v $(ECO_CONES_IN)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_WALKER)/start.odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_WALKER)/start.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_WALKER)/start.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/eco_cones.py RUN_LOG_NAME_STEM=5_2_eco_cones \
	  ECO_NETLIST=$(abspath $(ECO_WALKER))/synth.v ECO_REGISTERS=$(ECO_REGISTERS)
	cp $(ECO_RESULTS)/5_2_eco_cones.odb $@

# ----------------------------------------------------------------------------
# Route, repair, threshold voltage swaps and finishing
# ----------------------------------------------------------------------------
# The walker's own stage scripts, on the ECO's results. Each detailed route
# runs in sessions of its own. After a stop at DRT-1231 the second attempt
# routes every signal net again in the kept guides (route_eco_route.tcl), as
# in walker.mk.
ECO_CLEARED = $(abspath $(ECO_RESULTS))/route_eco_cleared.txt

define eco_route_attempts
	rm -f $(ECO_CLEARED)
	for attempt in 1 2; do \
	  $(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_route.tcl \
	    RUN_LOG_NAME_STEM=$(1)_$$attempt ROUTE_ECO_INPUT=$(2) ROUTE_ECO_CLEARED=$(ECO_CLEARED) \
	    ROUTE_ECO_FULL=$$((attempt - 1)) && break; \
	  if [ $$attempt -eq 2 ] || [ ! -s $(ECO_CLEARED) ]; then exit 1; fi; \
	done
endef

# The cones' route removes every signal wire and routes globally and in
# detail again in one session (route_eco_route.tcl, ROUTE_ECO_FULL = 2),
# since both the incremental route and the full route in the kept guides
# failed on the cone database. Placement and the clock tree cells stay.
$(ECO_WALKER)/drt.odb: $(ECO_WALKER)/cones.odb
	cp $< $(ECO_RESULTS)/5_2_eco_cones.odb
	rm -f $(ECO_CLEARED)
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco_route.tcl \
	  RUN_LOG_NAME_STEM=5_2_eco_route ROUTE_ECO_INPUT=5_2_eco_cones.odb \
	  ROUTE_ECO_CLEARED=$(ECO_CLEARED) ROUTE_ECO_FULL=2
	cp $(ECO_RESULTS)/5_2_route.odb $@

# Hold and slew buffers on extracted parasitics, as the walker's repair stage
$(ECO_WALKER)/repaired.odb: $(ECO_WALKER)/drt.odb
	cp $< $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	$(call eco_route_attempts,5_2_route_eco_route,5_2_route_eco.odb)
	cp $(ECO_RESULTS)/5_2_route.odb $@

# The repair runs ahead of the swaps only with ECO_ROUTE_REPAIR = 1, as in
# walker.mk
ECO_ROUTE_REPAIR ?= $(WALKER_ROUTE_REPAIR)
ECO_VT_FROM := $(if $(filter 1,$(ECO_ROUTE_REPAIR)),$(ECO_WALKER)/repaired.odb,$(ECO_WALKER)/drt.odb)

$(ECO_WALKER)/vt.odb: $(ECO_VT_FROM)
	cp $< $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/vt_eco.tcl RUN_LOG_NAME_STEM=5_2_vt_eco \
	  VT_HOLD_MARGIN=$(WALKER_VT_HOLD_MARGIN) VT_SETUP_MARGIN=$(WALKER_VT_SETUP_MARGIN)
	cp $(ECO_RESULTS)/5_2_route.odb $@

$(ECO_WALKER)/routed.odb: $(ECO_WALKER)/vt.odb
	cp $< $(ECO_RESULTS)/5_2_route.odb
	$(ECO_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ECO_RESULTS)/5_route.odb $@

$(ECO_WALKER)/final.odb: $(ECO_WALKER)/routed.odb
	$(ECO_ORFS) do-finish do-gds
	cp $(ECO_RESULTS)/6_final.odb $@

# ----------------------------------------------------------------------------
# Next-state proof of the copied cones
# ----------------------------------------------------------------------------
# The database's netlist against the ECO synthesis, with register, macro and
# port outputs as cut points. ECO_EQUIV_DB points it at another database.
# eco-walker-equiv-all compares every register, clock gate and macro input
# and every output but scan_out, in about 8 minutes.
ECO_EQUIV_DB ?= $(ECO_WALKER)/cones.odb
ECO_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ECO_LIBS     := $(wildcard $(foreach group,AO INVBUF OA SIMPLE,$(ECO_LIB_DIR)/asap7sc7p5t_$(group)_*VT_TT_nldm_*.lib*))
ECO_CUT_LIBS := $(wildcard $(ECO_LIB_DIR)/asap7sc7p5t_SEQ_*VT_TT_nldm_*.lib) \
                $(wildcard $(ECO_LIB_DIR)/fake*.lib)

ECO_EQUIV_OUT = $(ECO_WALKER)/equiv-$(basename $(notdir $(ECO_EQUIV_DB)))

.PHONY: eco-walker-equiv eco-walker-equiv-all
eco-walker-equiv-all: ECO_EQUIV_SCOPE = --all

eco-walker-equiv eco-walker-equiv-all: $(ECO_EQUIV_DB) $(ECO_WALKER)/synth.v
	mkdir -p $(ECO_EQUIV_OUT)
	SCAN_DATABASE=$(abspath $(ECO_EQUIV_DB)) SCAN_NETLIST=$(abspath $(ECO_EQUIV_OUT))/database.v \
	  timeout 600 openroad -no_init -exit -threads 2 tests/scan/write_netlist.tcl >$(ECO_EQUIV_OUT)/netlist.log 2>&1
	python3 flow/common/eco_equiv.py $(ECO_WALKER)/synth.v $(ECO_EQUIV_OUT)/database.v eco/registers.txt \
	  $(ECO_EQUIV_OUT)/$@ --liberty $(ECO_LIBS) --cut-liberty $(ECO_CUT_LIBS) $(ECO_EQUIV_SCOPE)

eco-clean:
	rm -rf $(ECO_BUILD)
