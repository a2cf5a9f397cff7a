# ============================================================================
# Makefile
# Build, flow and sign-off entry points
# ============================================================================

SHELL := /bin/bash
export TMPDIR := /tmp

BUILD ?= build

.PHONY: all test signoff clean

all: test

# The top reads the walker's early views from the placed walker
TOP_WALKER_VIEWS := $(abspath $(BUILD)/stw_walker/views)

include flow/walker.mk
include flow/top.mk
include flow/handoff.mk
include flow/eco.mk

# ----------------------------------------------------------------------------
# Walker views for the top, one corner per session
# ----------------------------------------------------------------------------
WALKER_VIEW_FILES   := $(foreach corner,slow fast typ,$(TOP_WALKER_VIEWS)/stw_walker_$(corner).lib)
WALKER_VIEW_THREADS ?= 4

.PHONY: walker-views
walker-views: $(WALKER_VIEW_FILES)

top-synth: walker-views

$(TOP_WALKER_VIEWS)/stw_walker_%.lib: $(BUILD)/stw_walker/placed.odb flow/stw_walker/abstract.tcl flow/stw_walker/ideal_clock.py constraints/stw_walker_func.sdc
	mkdir -p $(TOP_WALKER_VIEWS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ABSTRACT_CORNER=$* WALKER_DB=$(abspath $<) \
	  WALKER_SDC=$(CURDIR)/constraints/stw_walker_func.sdc OUT=$(TOP_WALKER_VIEWS) \
	  openroad -exit -no_init -threads $(WALKER_VIEW_THREADS) -no_splash flow/stw_walker/abstract.tcl >$(TOP_WALKER_VIEWS)/abstract_$*.log 2>&1
	python3 flow/stw_walker/ideal_clock.py $@

# Views of the walker with its clock tree, on placement estimates, for the
# top's clock tree and global route. They come about two hours before the
# routed walker's, whose detailed route the top's then runs beside.
WALKER_CTS_VIEWS := $(abspath $(BUILD)/stw_walker/views-cts)
WALKER_CTS_FILES := $(foreach corner,slow fast typ,$(WALKER_CTS_VIEWS)/stw_walker_$(corner).lib)

.PHONY: walker-views-cts
walker-views-cts: $(WALKER_CTS_FILES)

$(WALKER_CTS_VIEWS)/stw_walker_%.lib: $(BUILD)/stw_walker/cts.odb flow/stw_walker/abstract.tcl constraints/stw_walker_func.sdc
	mkdir -p $(WALKER_CTS_VIEWS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ABSTRACT_CORNER=$* WALKER_DB=$(abspath $<) \
	  WALKER_CLOCK_TREE=1 \
	  WALKER_SDC=$(CURDIR)/constraints/stw_walker_func.sdc OUT=$(WALKER_CTS_VIEWS) \
	  openroad -exit -no_init -threads $(WALKER_VIEW_THREADS) -no_splash flow/stw_walker/abstract.tcl >$(WALKER_CTS_VIEWS)/abstract_$*.log 2>&1

# Views of the routed walker, with its clock tree and extracted parasitics
WALKER_FINAL_VIEWS := $(abspath $(BUILD)/stw_walker/views-final)
WALKER_FINAL_FILES := $(foreach corner,slow fast typ,$(WALKER_FINAL_VIEWS)/stw_walker_$(corner).lib)
WALKER_FINAL_DIR   := $(BUILD)/stw_walker/results/asap7/stw_walker/base

.PHONY: walker-views-final
walker-views-final: $(WALKER_FINAL_FILES)

$(WALKER_FINAL_VIEWS)/stw_walker_%.lib: $(BUILD)/stw_walker/final.odb flow/stw_walker/abstract.tcl constraints/stw_walker_func.sdc
	mkdir -p $(WALKER_FINAL_VIEWS)
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 ABSTRACT_CORNER=$* WALKER_DB=$(abspath $<) \
	  WALKER_SPEF=$(abspath $(WALKER_FINAL_DIR))/6_final.spef \
	  WALKER_SDC=$(CURDIR)/constraints/stw_walker_func.sdc OUT=$(WALKER_FINAL_VIEWS) \
	  openroad -exit -no_init -threads $(WALKER_VIEW_THREADS) -no_splash flow/stw_walker/abstract.tcl >$(WALKER_FINAL_VIEWS)/abstract_$*.log 2>&1

# ----------------------------------------------------------------------------
# Landing checks
# ----------------------------------------------------------------------------
test:
	scripts/run_tests.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS, the walker first and the top on its routed views, then
# the sign-off command and the project's own checks. It takes hours, so it
# runs outside CI.
# Thread counts are pinned so that a rebuild repeats exactly. The walker's
# detailed route takes about 25 GB at 12 threads and the top's 43 GB at 10.
SIGNOFF_WALKER_CORES ?= 12
SIGNOFF_TOP_CORES    ?= 10

signoff:
	$(MAKE) walker-final WALKER_CORES=$(SIGNOFF_WALKER_CORES)
	$(MAKE) walker-views-final
	$(MAKE) top-final TOP_CORES=$(SIGNOFF_TOP_CORES)
	$(MAKE) eco-walker-final WALKER_CORES=$(SIGNOFF_WALKER_CORES)
	$(MAKE) handoff
	scripts/run_signoff.sh
