# ============================================================================
# Makefile : implementation flow of the partition and the top
# ============================================================================

BUILD_ROOT ?= build
RTL_DIR    ?= rtl
SDC_DIR    ?= constraints
YOSYS      ?= yosys
OPENROAD   ?= openroad
MODES      ?= func shift capture mbist
CORNERS    ?= slow typ fast

export BUILD_ROOT RTL_DIR SDC_DIR
export PARTITION_DIR   = $(BUILD_ROOT)/quadrant
export QT_QPA_PLATFORM = offscreen

STAGE     = flow/stage.sh
RUN_YOSYS = $(YOSYS) -c
RUN_ROAD  = WAIVE_UNCONSTRAINED='$(WAIVE_$*)' $(OPENROAD) -no_init -exit

# Endpoint patterns that a named run of a level may leave unconstrained, for
# example WAIVE_sparse_conv='u_scan_retime_*'; empty for sign-off
WAIVE_quadrant    ?=
WAIVE_sparse_conv ?=

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------
COMMON_TCL = flow/util.tcl flow/settings/common.tcl
SYNTH_TCL  = flow/synth.tcl flow/settings/common.tcl
SDC_HELPER = /opt/signoff/sdc.tcl

quadrant_RTL      = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/quadrant/*.v)
sparse_conv_RTL   = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/quadrant/*.v $(RTL_DIR)/top/*.v)
quadrant_VIEWS    =
sparse_conv_VIEWS = $(PARTITION_DIR)/quadrant.lef $(PARTITION_DIR)/quadrant_slow.lib \
                    $(PARTITION_DIR)/scan_chains.txt

settings = flow/settings/$(1).tcl $(COMMON_TCL)
sdc      = $(SDC_DIR)/$(1).sdc $(SDC_HELPER)
built    = $(BUILD_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all ci

all: place-quadrant place-sparse_conv

# Partition through global placement, for every landing
ci: global-quadrant

# The top reads the partition's abstract and Liberty views
floorplan-sparse_conv: place-quadrant

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Every stage target runs flow/stage.sh, which skips the stage when the
# content of its inputs is unchanged.
synth-%:
	@$(STAGE) $* synth \
	  "$(SYNTH_TCL) flow/settings/$*.tcl $($*_RTL)" \
	  "synth.v synth_stat.txt" \
	  "$(RUN_YOSYS) flow/synth.tcl"

floorplan-%: synth-%
	@$(STAGE) $* floorplan \
	  "flow/floorplan.tcl flow/floorplan/$*.tcl flow/floorplan/$*_pins.tcl $(call settings,$*) \
	   $(call sdc,$*) $(call built,$*,synth.v) $($*_VIEWS)" \
	  "floorplan.odb" \
	  "$(RUN_ROAD) flow/floorplan.tcl"

pdn-%: floorplan-%
	@$(STAGE) $* pdn \
	  "flow/pdn.tcl flow/pdn/$*.tcl $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,floorplan.odb) $($*_VIEWS)" \
	  "pdn.odb" \
	  "$(RUN_ROAD) flow/pdn.tcl"

global-%: pdn-%
	@$(STAGE) $* global \
	  "flow/global_place.tcl flow/scan.tcl flow/floorplan/$*_pins.tcl $(call settings,$*) \
	   $(call sdc,$*) $(call built,$*,pdn.odb) $($*_VIEWS)" \
	  "global.odb scan_chains.txt" \
	  "$(RUN_ROAD) flow/global_place.tcl"

place-%: global-%
	@$(STAGE) $* place \
	  "flow/place.tcl flow/timing.tcl flow/shrink_png.py $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,global.odb) $($*_VIEWS)" \
	  "placed.odb placed.def placed.png place_timing.txt" \
	  "$(RUN_ROAD) flow/place.tcl && \
	   for mode in $(MODES); do FLOW_MODE=\$$mode $(RUN_ROAD) flow/timing.tcl || exit 1; done && \
	   cd \$$BUILD_DIR && cat $(MODES:%=timing_%.txt) > place_timing.txt"
	@echo "$*: mode, WNS, TNS and hold slack (ns) at the slow corner"
	@cat $(call built,$*,place_timing.txt)
	@$(if $(filter quadrant,$*),$(MAKE) --no-print-directory views-quadrant)

# Partition abstract, and one Liberty view a corner, each in a session of its own
views-quadrant:
	@$(STAGE) quadrant views \
	  "flow/abstract.tcl flow/views.tcl $(call settings,quadrant) $(call sdc,quadrant) \
	   $(call built,quadrant,placed.odb)" \
	  "quadrant.lef $(CORNERS:%=quadrant_%.lib)" \
	  "$(RUN_ROAD) flow/abstract.tcl && \
	   for corner in $(CORNERS); do FLOW_CORNER=\$$corner $(RUN_ROAD) flow/views.tcl || exit 1; done"

# ----------------------------------------------------------------------------
# Trial route of the turned spine macros
# ----------------------------------------------------------------------------
trial-sparse_conv: place-sparse_conv
	@$(STAGE) sparse_conv trial \
	  "flow/trial_route.tcl $(call settings,sparse_conv) $(call sdc,sparse_conv) \
	   $(call built,sparse_conv,placed.odb) $(sparse_conv_VIEWS)" \
	  "trial_route.rpt" \
	  "$(RUN_ROAD) flow/trial_route.tcl"
	@cat $(call built,sparse_conv,trial_route.rpt)

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	model/murphi/run.sh $(BUILD_ROOT)/murphi
