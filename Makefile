# ============================================================================
# Makefile : implementation flow of the partition and the top
# ============================================================================

BUILD_ROOT ?= build
RTL_DIR    ?= rtl
SDC_DIR    ?= constraints
YOSYS      ?= yosys
OPENROAD   ?= openroad
MODES      ?= func shift capture mbist
KLAYOUT_PY ?= $(or $(PYTHON_EXE),python3)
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
# A level may name stage scripts of its own in SYNTH_TCL_LEVEL, GLOBAL_TCL_LEVEL,
# SCAN_TCL_LEVEL, CTS_TCL_LEVEL and ROUTE_TCL_LEVEL.
synth_tcl  = $(or $(SYNTH_TCL_$(1)),flow/synth.tcl)
global_tcl = $(or $(GLOBAL_TCL_$(1)),flow/global_place.tcl)
scan_tcl   = $(or $(SCAN_TCL_$(1)),flow/scan.tcl)
cts_tcl    = $(or $(CTS_TCL_$(1)),flow/cts.tcl)
route_tcl  = $(or $(ROUTE_TCL_$(1)),flow/route.tcl)
SDC_HELPER = /opt/signoff/sdc.tcl

quadrant_RTL      = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/quadrant/*.v)
sparse_conv_RTL   = $(wildcard $(RTL_DIR)/common/*.v $(RTL_DIR)/quadrant/*.v $(RTL_DIR)/top/*.v)
quadrant_VIEWS    =
quadrant_GDS      =
sparse_conv_GDS   = $(PARTITION_DIR)/final.gds
sparse_conv_VIEWS = $(PARTITION_DIR)/quadrant.lef $(PARTITION_DIR)/quadrant_slow.lib \
                    $(PARTITION_DIR)/scan_chains.txt

settings = flow/settings/$(1).tcl $(COMMON_TCL) $(SETTINGS_SOURCED_$(1))

# Slack of every mode at a checkpoint, one session a mode, in one table. A
# level that names STAGE_TIMING_LEVEL reads it as the ECO's sessions do
# instead, one session a mode and corner (flow/lp/stage_timing.tcl), from the
# extracted wires once routed; earlier rows are marked as estimates.
mode_timing = $(if $(STAGE_TIMING_$*),$(call stage_timing,$(1),$(2),$(3)),$(call flow_timing,$(1),$(2),$(3)))
flow_timing = for mode in $(MODES); do FLOW_MODE=\$$mode FLOW_CHECKPOINT=$(1) FLOW_PARASITICS=$(2) \
  $(RUN_ROAD) flow/timing.tcl || exit 1; done && \
  cd \$$BUILD_DIR && cat $(MODES:%=timing_$(1)_%.txt) > $(3)
STAGE_CORNERS = slow fast
stage_timing = $(if $(filter extracted,$(2)),FLOW_FROM=$(1) $(RUN_ROAD) flow/extract.tcl && )\
  for mode in $(MODES); do for corner in $(STAGE_CORNERS); do \
  FLOW_MODE=\$$mode FLOW_CORNER=\$$corner FLOW_CHECKPOINT=$(1) FLOW_PARASITICS=$(2) \
  $(RUN_ROAD) flow/lp/stage_timing.tcl || exit 1; done; done && \
  cd \$$BUILD_DIR && cat $(foreach mode,$(MODES),$(STAGE_CORNERS:%=stage_$(1)_$(mode)_%.txt)) > $(3)
sdc      = $(SDC_DIR)/$(or $($(1)_top),$(1)).sdc $(SDC_HELPER)
built    = $(BUILD_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: all ci

all: place-quadrant place-sparse_conv

# Partition through global placement, for every landing
ci: global-quadrant

# The top reads the partition's abstract and Liberty views
floorplan-sparse_conv: views-quadrant

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
# Every stage target runs flow/stage.sh, which skips the stage when the
# content of its inputs is unchanged.
synth-%:
	@$(STAGE) $* synth \
	  "$(call synth_tcl,$*) flow/settings/common.tcl flow/settings/$*.tcl $($*_RTL) $(SETTINGS_SOURCED_$*)" \
	  "synth.v synth_stat.txt" \
	  "$(RUN_YOSYS) $(call synth_tcl,$*)"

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
	  "$(call global_tcl,$*) $(call scan_tcl,$*) flow/floorplan/$*_pins.tcl $(call settings,$*) \
	   $(call sdc,$*) $(call built,$*,pdn.odb) $($*_VIEWS)" \
	  "global.odb scan_chains.txt" \
	  "$(RUN_ROAD) $(call global_tcl,$*)"

place-%: global-%
	@$(STAGE) $* place \
	  "flow/place.tcl flow/timing.tcl flow/shrink_png.py $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,global.odb) $($*_VIEWS) $(STAGE_TIMING_$*)" \
	  "placed.odb placed.def placed.png place_timing.txt" \
	  "$(RUN_ROAD) flow/place.tcl && \
	   $(call mode_timing,placed,placement,place_timing.txt)"
	@echo "$*: mode, WNS, TNS and hold slack (ns) at the slow corner"
	@cat $(call built,$*,place_timing.txt)

# Clock trees, then setup repair in the functional mode and hold repair in
# every mode, each in a session of its own
REPAIR_MODES = func capture shift mbist
cts-%: place-%
	@$(STAGE) $* cts \
	  "$(call cts_tcl,$*) flow/latency.tcl flow/repair.tcl flow/timing.tcl $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,placed.odb) $($*_VIEWS) $(REPAIR_TCL_$*) $(STAGE_TIMING_$*)" \
	  "cts.odb cts_timing.txt" \
	  "$(RUN_ROAD) $(call cts_tcl,$*) && from=tree && \
	   for mode in $(or $(REPAIR_MODES_$*),$(REPAIR_MODES)); do \
	     FLOW_MODE=\$$mode FLOW_FROM=\$$from FLOW_TO=repair_\$$mode $(RUN_ROAD) $(or $(REPAIR_TCL_$*),flow/repair.tcl) || exit 1; \
	     from=repair_\$$mode; done && \
	   cp \$$BUILD_DIR/\$$from.odb \$$BUILD_DIR/cts.odb && \
	   $(call mode_timing,cts,placement,cts_timing.txt)"
	@echo "$*: mode, WNS, TNS and hold slack (ns) after the tree, slow and fast corners"
	@cat $(call built,$*,cts_timing.txt)

# Global route, antenna repair, fill and detailed route
route-%: cts-%
	@$(STAGE) $* route \
	  "$(call route_tcl,$*) flow/port_nets.tcl flow/timing.tcl $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,cts.odb) $($*_VIEWS) $(STAGE_TIMING_$*)" \
	  "routed.odb route_timing.txt" \
	  "$(RUN_ROAD) $(call route_tcl,$*) && $(call mode_timing,routed,extracted,route_timing.txt)"
	@echo "$*: mode, WNS, TNS and hold slack (ns) after routing, extracted"
	@cat $(call built,$*,route_timing.txt)

# Timing ECO on the routed database, one session a round, on extracted wires.
# A round runs only where its mode misses setup or the hold margin; the second
# functional round takes up what the test modes' hold repair and the reroute
# moved, and the last round repairs antenna ratios that rerouted nets broke.
# The top takes fewer rounds, and its rounds go on past a resizer error
# (flow/eco_guarded.tcl).
ECO_ROUNDS_quadrant    = func capture shift mbist func antenna
ECO_ROUNDS_sparse_conv = clock func capture shift antenna
ECO_TCL_quadrant       = flow/eco.tcl
ECO_TCL_sparse_conv    = flow/eco_guarded.tcl
ECO_INPUTS_quadrant    = flow/eco.tcl
ECO_INPUTS_sparse_conv = flow/eco_guarded.tcl flow/eco.tcl flow/latency.tcl
eco-%: route-%
	@$(STAGE) $* eco \
	  "$(ECO_INPUTS_$*) flow/port_nets.tcl flow/extract.tcl flow/timing.tcl $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,routed.odb) $($*_VIEWS) $(STAGE_TIMING_$*)" \
	  "eco.odb eco_timing.txt" \
	  "from=routed && round=0 && \
	   for mode in $(ECO_ROUNDS_$*); do \
	     round=\$$((round + 1)); \
	     if [ \$$mode != antenna ]; then FLOW_FROM=\$$from $(RUN_ROAD) flow/extract.tcl || exit 1; fi; \
	     FLOW_MODE=\$$mode FLOW_FROM=\$$from FLOW_TO=eco_\$${round}_\$$mode $(RUN_ROAD) $(ECO_TCL_$*) || exit 1; \
	     from=eco_\$${round}_\$$mode; done && \
	   cp \$$BUILD_DIR/\$$from.odb \$$BUILD_DIR/eco.odb && \
	   $(call mode_timing,eco,extracted,eco_timing.txt)"
	@echo "$*: mode, WNS, TNS and hold slack (ns) after the ECO, extracted"
	@cat $(call built,$*,eco_timing.txt)

# Final database, netlist, GDS and picture
final-%: eco-%
	@$(STAGE) $* final \
	  "flow/final.tcl flow/gds.py flow/shrink_png.py $(call settings,$*) $(call sdc,$*) \
	   $(call built,$*,eco.odb) $($*_VIEWS) $($*_GDS) $(FINAL_INPUTS_$*)" \
	  "final.odb final.def final.v final.gds final.png $(FINAL_OUTPUTS_$*)" \
	  "$(FINAL_ROUNDS_$*)$(RUN_ROAD) $(or $(FINAL_TCL_$*),flow/final.tcl) && \
	   $(KLAYOUT_PY) flow/gds.py \$$BUILD_DIR $* $($*_GDS)$(FINAL_TIMING_$*)"

# Partition abstract, and one Liberty view a corner, each in a session of its
# own. VIEWS_STAGE=place or cts gives early views from the placed partition
# or from its clock tree.
VIEWS_STAGE ?= final
VIEWS_ODB    = $(or $(filter cts,$(VIEWS_STAGE)),$(if $(filter place,$(VIEWS_STAGE)),placed,final))
views-quadrant: $(VIEWS_STAGE)-quadrant
	@$(STAGE) quadrant views \
	  "flow/abstract.tcl flow/views.tcl $(call settings,quadrant) $(call sdc,quadrant) \
	   $(call built,quadrant,$(VIEWS_ODB).odb)" \
	  "quadrant.lef $(CORNERS:%=quadrant_%.lib)" \
	  "FLOW_FROM=$(VIEWS_ODB) $(RUN_ROAD) flow/abstract.tcl && \
	   for corner in $(CORNERS); do \
	     FLOW_FROM=$(VIEWS_ODB) FLOW_CORNER=\$$corner $(RUN_ROAD) flow/views.tcl || exit 1; done"

# ----------------------------------------------------------------------------
# ECO of the 100 MHz levels
# ----------------------------------------------------------------------------
# Each level's ECO starts from its final database and writes a build folder
# of its own, LEVEL_eco1, through flow/final.tcl and flow/gds.py as the final
# stage does. Its start is extracted first, in a session of its own. The
# partition's views are written again from its ECO database, and the top's
# ECO reads them with the partition's ECO GDS. The top's clock buffers
# (eco/clock_pins.tcl) are followed by a round on sign-off's cell views
# (eco/top_repair.tcl): ties beside far macros, one scan chain head's clock
# and hold repair.
eco1_dir            = $(BUILD_ROOT)/$(1)_eco1
eco1_built          = $(call eco1_dir,$(1))/$(2)
ECO1_SCRIPT_quadrant    = eco/jumper.py
ECO1_SCRIPT_sparse_conv = eco/clock_pins.tcl eco/top_repair.tcl
ECO1_RUN_quadrant       = $(OPENROAD) -python -no_init eco/jumper.py
ECO1_RUN_sparse_conv    = $(RUN_ROAD) eco/clock_pins.tcl && FLOW_FROM=eco $(RUN_ROAD) flow/extract.tcl && \
                          FLOW_FROM=eco FLOW_TO=eco $(RUN_ROAD) eco/top_repair.tcl
ECO1_COPIES_quadrant    = synth.v scan_chains.txt
ECO1_COPIES_sparse_conv = synth.v scan_chains.txt ring_taps.txt
ECO1_PARTITION      = $(call eco1_dir,quadrant)
eco1_views_quadrant    =
eco1_views_sparse_conv = $(ECO1_PARTITION)/quadrant.lef $(CORNERS:%=$(ECO1_PARTITION)/quadrant_%.lib)
eco1_gds_quadrant      =
eco1_gds_sparse_conv   = $(ECO1_PARTITION)/final.gds
eco1_partition_quadrant    = $(PARTITION_DIR)
eco1_partition_sparse_conv = $(ECO1_PARTITION)

.PHONY: eco1 views-eco1-quadrant
eco1: eco1-sparse_conv
eco1-sparse_conv: views-eco1-quadrant

eco1-%: final-%
	@PARTITION_DIR=$(eco1_partition_$*) $(STAGE) $*_eco1 eco1 \
	  "$(ECO1_SCRIPT_$*) eco/util.tcl flow/extract.tcl flow/final.tcl flow/gds.py flow/port_nets.tcl $(call settings,$*) \
	   $(call sdc,$*) $(call built,$*,final.odb) $(ECO1_COPIES_$*:%=$(call built,$*,%)) \
	   $(eco1_views_$*) $(eco1_gds_$*)" \
	  "final.odb final.def final.v final_pg.v final.gds final.png $(ECO1_COPIES_$*)" \
	  "export FLOW_LEVEL=$* && \
	   for file in $(ECO1_COPIES_$*); do cp $(call built,$*,\$$file) \$$BUILD_DIR/; done && \
	   cp $(call built,$*,final.odb) \$$BUILD_DIR/start.odb && FLOW_FROM=start $(RUN_ROAD) flow/extract.tcl && \
	   $(ECO1_RUN_$*) && $(RUN_ROAD) flow/final.tcl && \
	   $(KLAYOUT_PY) flow/gds.py \$$BUILD_DIR $* $(eco1_gds_$*)"

views-eco1-quadrant: eco1-quadrant
	@$(STAGE) quadrant_eco1 views \
	  "flow/abstract.tcl flow/views.tcl $(call settings,quadrant) $(call sdc,quadrant) \
	   $(call eco1_built,quadrant,final.odb)" \
	  "quadrant.lef $(CORNERS:%=quadrant_%.lib)" \
	  "export FLOW_LEVEL=quadrant && FLOW_FROM=final $(RUN_ROAD) flow/abstract.tcl && \
	   for corner in $(CORNERS); do \
	     FLOW_FROM=final FLOW_CORNER=\$$corner $(RUN_ROAD) flow/views.tcl || exit 1; done"

# ----------------------------------------------------------------------------
# Release 1.2: the 111 MHz grade
# ----------------------------------------------------------------------------
# The grade runs the stage targets above as the levels quadrant_111 and
# sparse_conv_111, each in a build folder of its own, with its own settings
# (flow/settings/LEVEL_111.tcl) and constraints (constraints/grade_111). The
# floorplan and grid scripts of release 1.1 are sourced unchanged.
GRADE_SDC_DIR       = constraints/grade_111
GRADE_PARTITION_DIR = $(BUILD_ROOT)/quadrant_111
quadrant_111_top      = quadrant
sparse_conv_111_top   = sparse_conv
quadrant_111_RTL      = $(quadrant_RTL)
sparse_conv_111_RTL   = $(sparse_conv_RTL)
quadrant_111_VIEWS    =
quadrant_111_GDS      =
sparse_conv_111_VIEWS = $(sparse_conv_VIEWS)
sparse_conv_111_GDS   = $(sparse_conv_GDS)
SYNTH_TCL_quadrant_111     = flow/grade/synth.tcl
SYNTH_TCL_sparse_conv_111  = flow/grade/synth.tcl
GLOBAL_TCL_quadrant_111    = flow/grade/global_place.tcl
GLOBAL_TCL_sparse_conv_111 = flow/grade/global_place.tcl
SCAN_TCL_quadrant_111      = flow/grade/scan.tcl
SCAN_TCL_sparse_conv_111   = flow/grade/scan.tcl
CTS_TCL_quadrant_111       = flow/grade/cts.tcl
CTS_TCL_sparse_conv_111    = flow/grade/cts.tcl
ROUTE_TCL_quadrant_111     = flow/grade/route.tcl
ROUTE_TCL_sparse_conv_111  = flow/grade/route.tcl
# The partition's rounds repair setup to a guard band (flow/grade/eco_partition.tcl)
# and end with a functional round after the last reroute and an antenna round
# after it; the top's last round splits each net that the antenna round leaves
# over the ratio (flow/grade/antenna_split.tcl).
ECO_ROUNDS_quadrant_111    = func capture shift mbist func antenna electrical antenna func antenna
ECO_ROUNDS_sparse_conv_111 = $(ECO_ROUNDS_sparse_conv) split
ECO_TCL_quadrant_111       = flow/grade/eco_partition.tcl
ECO_TCL_sparse_conv_111    = flow/grade/eco_top.tcl
ECO_INPUTS_quadrant_111    = flow/grade/eco_partition.tcl flow/grade/eco.tcl
ECO_INPUTS_sparse_conv_111 = flow/grade/eco_top.tcl flow/eco_guarded.tcl flow/grade/eco.tcl flow/latency.tcl \
                             flow/grade/antenna_split.tcl

# The grade top's final stage starts with a round on the ECO's database that
# repairs capture-mode setup to a 0.35 ns margin (eco/top_repair.tcl): flat
# timing across the levels counts the feature_ready budget from a mean clock
# arrival about 0.23 ns later than the top's own, and release 1.5's top met
# that path by 0.005 ns alone.
FINAL_INPUTS_sparse_conv_111 = eco/top_repair.tcl eco/util.tcl flow/lp/final.tcl flow/extract.tcl flow/port_nets.tcl
FINAL_TCL_sparse_conv_111    = flow/lp/final.tcl
FINAL_ROUNDS_sparse_conv_111 = FLOW_FROM=eco $(RUN_ROAD) flow/extract.tcl && \
  FLOW_FROM=eco FLOW_TO=eco_repair $(RUN_ROAD) eco/top_repair.tcl && FLOW_FROM=eco_repair 

%-quadrant_111 %-sparse_conv_111: export SDC_DIR = $(GRADE_SDC_DIR)
%-quadrant_111 %-sparse_conv_111: export PARTITION_DIR = $(GRADE_PARTITION_DIR)

.PHONY: grade
grade: final-sparse_conv_111

floorplan-sparse_conv_111: views-quadrant_111

views-quadrant_111: $(VIEWS_STAGE)-quadrant_111
	@$(STAGE) quadrant_111 views \
	  "flow/abstract.tcl flow/views.tcl $(call settings,quadrant_111) $(call sdc,quadrant_111) \
	   $(call built,quadrant_111,$(VIEWS_ODB).odb)" \
	  "quadrant.lef $(CORNERS:%=quadrant_%.lib)" \
	  "FLOW_FROM=$(VIEWS_ODB) $(RUN_ROAD) flow/abstract.tcl && \
	   for corner in $(CORNERS); do \
	     FLOW_FROM=$(VIEWS_ODB) FLOW_CORNER=\$$corner $(RUN_ROAD) flow/views.tcl || exit 1; done"

# ----------------------------------------------------------------------------
# Release 1.4: the 100 MHz low-power build
# ----------------------------------------------------------------------------
# The 100 MHz product on the grade's flow, as the levels quadrant_lp and
# sparse_conv_lp, with the grade's stage scripts, floorplan and grid and its
# constraints at 10.0 ns (constraints/lp). The partition takes the power
# levers of the specification's release 1.4 section, a clock tree of weak
# buffers (flow/lp/cts.tcl) and power recovery after the functional repair
# round (flow/lp/repair.tcl). The settings and scripts that the levels' own
# files source count among each stage's inputs.
LP_SDC_DIR            = constraints/lp
LP_PARTITION_DIR      = $(BUILD_ROOT)/quadrant_lp
quadrant_lp_top       = quadrant
sparse_conv_lp_top    = sparse_conv
quadrant_lp_RTL       = $(quadrant_RTL)
sparse_conv_lp_RTL    = $(sparse_conv_RTL)
quadrant_lp_VIEWS     =
quadrant_lp_GDS       =
sparse_conv_lp_VIEWS  = $(sparse_conv_VIEWS)
sparse_conv_lp_GDS    = $(sparse_conv_GDS)
SETTINGS_SOURCED_quadrant_lp    = flow/settings/quadrant_111.tcl flow/settings/quadrant.tcl flow/grade/cts.tcl
SETTINGS_SOURCED_sparse_conv_lp = flow/settings/sparse_conv_111.tcl flow/settings/sparse_conv.tcl
SYNTH_TCL_quadrant_lp      = flow/grade/synth.tcl
SYNTH_TCL_sparse_conv_lp   = flow/grade/synth.tcl
GLOBAL_TCL_quadrant_lp     = flow/grade/global_place.tcl
GLOBAL_TCL_sparse_conv_lp  = flow/grade/global_place.tcl
SCAN_TCL_quadrant_lp       = flow/grade/scan.tcl
SCAN_TCL_sparse_conv_lp    = flow/grade/scan.tcl
CTS_TCL_quadrant_lp        = flow/lp/cts.tcl
CTS_TCL_sparse_conv_lp     = flow/grade/cts.tcl
REPAIR_TCL_quadrant_lp     = flow/lp/repair.tcl
REPAIR_MODES_quadrant_lp   = func power capture shift mbist
ROUTE_TCL_quadrant_lp      = flow/grade/route.tcl
ROUTE_TCL_sparse_conv_lp   = flow/grade/route.tcl
ECO_ROUNDS_quadrant_lp     = $(ECO_ROUNDS_quadrant_111)
ECO_ROUNDS_sparse_conv_lp  = $(ECO_ROUNDS_sparse_conv_111)
ECO_TCL_quadrant_lp        = $(ECO_TCL_quadrant_111)
ECO_TCL_sparse_conv_lp     = $(ECO_TCL_sparse_conv_111)
ECO_INPUTS_quadrant_lp     = $(ECO_INPUTS_quadrant_111)
ECO_INPUTS_sparse_conv_lp  = $(ECO_INPUTS_sparse_conv_111)
STAGE_TIMING_quadrant_lp    = flow/lp/stage_timing.tcl flow/extract.tcl
STAGE_TIMING_sparse_conv_lp = flow/lp/stage_timing.tcl flow/extract.tcl

# The release 1.4 run's partition sign-off read 163.5 ps of clock slew at the
# typical corner on 16 leaf pins of the weak tree, against 150 ps. The final
# stage therefore starts with a round that sizes up the drivers of slow clock
# edges before the functional repair (flow/lp/eco_clock.tcl), then the test
# modes' rounds and an antenna round, and writes its own timing table, which
# the own checks hold against sign-off.
FINAL_INPUTS_quadrant_lp  = flow/lp/eco_clock.tcl flow/lp/final.tcl flow/grade/eco_partition.tcl \
                            flow/grade/eco.tcl flow/extract.tcl flow/port_nets.tcl $(STAGE_TIMING_quadrant_lp)
FINAL_OUTPUTS_quadrant_lp = final_timing.txt
FINAL_TCL_quadrant_lp     = flow/lp/final.tcl
FINAL_ROUNDS_quadrant_lp  = FLOW_FROM=eco $(RUN_ROAD) flow/extract.tcl && \
  FLOW_FROM=eco FLOW_TO=eco_clock $(RUN_ROAD) flow/lp/eco_clock.tcl && from=eco_clock && \
  for mode in capture shift mbist antenna; do \
    if [ \$$mode != antenna ]; then FLOW_FROM=\$$from $(RUN_ROAD) flow/extract.tcl || exit 1; fi; \
    FLOW_MODE=\$$mode FLOW_FROM=\$$from FLOW_TO=eco_clock_\$$mode $(RUN_ROAD) flow/grade/eco_partition.tcl || exit 1; \
    from=eco_clock_\$$mode; done && FLOW_FROM=\$$from 
FINAL_TIMING_quadrant_lp  = && $(call stage_timing,final,extracted,final_timing.txt)
AGREEMENT_TABLE_quadrant_lp = final_timing.txt

%-quadrant_lp %-sparse_conv_lp: export SDC_DIR = $(LP_SDC_DIR)
%-quadrant_lp %-sparse_conv_lp: export PARTITION_DIR = $(LP_PARTITION_DIR)

.PHONY: lp
lp: final-sparse_conv_lp

floorplan-sparse_conv_lp: views-quadrant_lp

views-quadrant_lp: $(VIEWS_STAGE)-quadrant_lp
	@$(STAGE) quadrant_lp views \
	  "flow/abstract.tcl flow/views.tcl $(call settings,quadrant_lp) $(call sdc,quadrant_lp) \
	   $(call built,quadrant_lp,$(VIEWS_ODB).odb)" \
	  "quadrant.lef $(CORNERS:%=quadrant_%.lib)" \
	  "FLOW_FROM=$(VIEWS_ODB) $(RUN_ROAD) flow/abstract.tcl && \
	   for corner in $(CORNERS); do \
	     FLOW_FROM=$(VIEWS_ODB) FLOW_CORNER=\$$corner $(RUN_ROAD) flow/views.tcl || exit 1; done"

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
# Sign-off
# ----------------------------------------------------------------------------
# Both levels to GDS at 100 MHz with their ECOs and at the 111 MHz grade,
# the sign-off runs of both, then the project's own scripts on each, the two
# sets side by side.
# Sign-off runs go side by side with the layouts that they don't wait for
# (make -j4).
# Each step runs even when an earlier one fails, and the target fails at the
# end; a run's exit status stands in SIGNOFF_OUT/NAME.status.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the runs.
SIGNOFF_OUT   = $(BUILD_ROOT)/signoff
SIGNOFF_ARGS ?=
# Release 1.5 is the 100 MHz levels and the grade. RELEASE=1.4 builds and
# signs off the 100 MHz low-power build instead, which is not released.
# Releases 1.1 to 1.3 are built at their tags.
RELEASE            ?= 1.5
SIGNOFF_NAMES_1.5   = quadrant_eco1 sparse_conv_eco1 quadrant_111 sparse_conv_111
SIGNOFF_NAMES_1.4   = quadrant_lp sparse_conv_lp
OWN_CHECKS_1.5      = own-checks own-checks-111
OWN_CHECKS_1.4      = own-checks-lp
RELEASES            = $(RELEASE)
ifneq ($(filter-out 1.4 1.5,$(RELEASES)),)
$(error RELEASE=$(RELEASE) names no release that this commit builds: 1.5 or 1.4)
endif
SIGNOFF_NAMES = $(foreach release,$(RELEASES),$(SIGNOFF_NAMES_$(release)))
.PHONY: signoff signoff-runs own-checks
signoff:
	@status=0; \
	$(MAKE) --no-print-directory -j4 signoff-runs || status=1; \
	for name in $(SIGNOFF_NAMES); do \
	  grep -qx 0 $(SIGNOFF_OUT)/$$name.status 2>/dev/null || status=1; \
	done; \
	$(MAKE) --no-print-directory -k -j2 --output-sync=target \
	  $(foreach release,$(RELEASES),$(OWN_CHECKS_$(release))) || status=1; \
	exit $$status

signoff-runs: $(SIGNOFF_NAMES:%=signoff-run-%)

# The top's LVS and levels checks read the partition's finished run, so the
# top's run waits for it.
signoff-run-sparse_conv: signoff-run-quadrant
signoff-run-sparse_conv_eco1: signoff-run-quadrant_eco1
signoff-run-sparse_conv_111: signoff-run-quadrant_111
signoff-run-sparse_conv_lp: signoff-run-quadrant_lp

define signoff_run
@mkdir -p $(SIGNOFF_OUT); rm -f $(SIGNOFF_OUT)/$(1).status; rc=0; \
signoff run signoff/$(1).toml --out $(SIGNOFF_OUT)/$(1) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT)/$(1).log 2>&1 || rc=$$?; \
echo $$rc > $(SIGNOFF_OUT)/$(1).status; \
echo "signoff run $(1): exit $$rc, log in $(SIGNOFF_OUT)/$(1).log"; tail -n 60 $(SIGNOFF_OUT)/$(1).log
endef

ECO1_RUNS = signoff-run-quadrant_eco1 signoff-run-sparse_conv_eco1
$(ECO1_RUNS): signoff-run-%_eco1: eco1-%
	$(call signoff_run,$*_eco1)

signoff-run-%: final-%
	$(call signoff_run,$*)

# The own scripts judge the 100 MHz levels after their ECO. OWN_SUFFIX=
# judges them before it, and OWN_SUFFIX=_111 the 111 MHz grade's databases,
# into a folder of its own (make own-checks-111).
GRADE_SUFFIX = _111
LP_SUFFIX    = _lp
OWN_SUFFIX   = _eco1
OWN_GRADE    = $(filter $(GRADE_SUFFIX) $(LP_SUFFIX),$(OWN_SUFFIX))
OWN_OUT      = $(BUILD_ROOT)/own$(OWN_GRADE)
own_dir      = $(BUILD_ROOT)/$(1)$(OWN_SUFFIX)

# The strict antenna deck reads the final GDS of each level that the own
# scripts judge.
ANTENNA_GDS_quadrant    ?= $(call own_dir,quadrant)/final.gds
ANTENNA_GDS_sparse_conv ?= $(call own_dir,sparse_conv)/final.gds
ANTENNA_THREADS         ?= 4
ANTENNA_PROBE_MISS       = '^FAIL place antenna_probe +1\.00 ' '^FAIL place antenna_probe +41\.00 ' \
                           '^PASS place antenna_probe +21\.00 .*may stand$$'
own-checks:
	@status=0; mkdir -p $(OWN_OUT); \
	for level in quadrant sparse_conv; do \
	  dir=$(BUILD_ROOT)/$${level}$(OWN_SUFFIX); \
	  LEVEL=$$level ODB=$$dir/final.odb \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl > $(OWN_OUT)/floorplan_$$level.log 2>&1 \
	    && echo "=== floorplan $$level: passed" || { echo "=== floorplan $$level: FAILED"; status=1; }; \
	  LEVEL_DIR=$$dir OWN_PARTITION_DIR=$(call own_dir,quadrant) SIGNOFF_SUFFIX=$(OWN_SUFFIX) \
	    scripts/own_checks.sh $$level $$dir/final.odb $(OWN_OUT)/$$level || status=1; \
	done; \
	scripts/flat_timing/run.sh $(SIGNOFF_OUT)/sparse_conv$(OWN_SUFFIX) $(SIGNOFF_OUT)/quadrant$(OWN_SUFFIX) \
	  $(OWN_OUT)/flat || status=1; \
	scripts/scan_shift/run.sh $(call own_dir,quadrant)/final.v $(call own_dir,sparse_conv)/final.v \
	  $(call own_dir,quadrant)/scan_chains.txt $(call own_dir,sparse_conv)/scan_chains.txt \
	  $(call own_dir,quadrant)/synth.v $(call own_dir,sparse_conv)/synth.v $(OWN_OUT)/scan_shift || status=1; \
	for sim in reset_x mbist_tap; do \
	  scripts/netlist_sim/$$sim.sh $(call own_dir,quadrant)/final.v $(call own_dir,sparse_conv)/final.v \
	    $(OWN_OUT)/$$sim || status=1; \
	done; \
	scripts/latency/run.sh $(OWN_OUT)/latency || status=1; \
	scripts/unknowns/run.sh $(OWN_OUT)/unknowns || status=1; \
	$(foreach level,quadrant sparse_conv,THREADS=$(ANTENNA_THREADS) scripts/strict_antenna/run.sh \
	  $(ANTENNA_GDS_$(level)) $(level) $(OWN_OUT)/strict_antenna_$(level) || status=1;) \
	shown=yes; \
	SPOIL=1 scripts/strict_antenna/run.sh probe antenna_probe $(OWN_OUT)/strict_antenna_probe \
	  > $(OWN_OUT)/strict_antenna_probe.log 2>&1 && shown=no; \
	for miss in $(ANTENNA_PROBE_MISS); do \
	  grep -qE "$$miss" $(OWN_OUT)/strict_antenna_probe/strict_antenna.txt || shown=no; \
	done; \
	if [ $$shown = yes ]; then echo "=== strict antenna on its probe: failed as it must"; \
	else echo "=== strict antenna on its probe: did not show its miss"; status=1; fi; \
	$(if $(filter $(LP_SUFFIX),$(OWN_SUFFIX)),$(foreach level,quadrant sparse_conv,\
	  scripts/stage_agreement/compare.py $(call own_dir,$(level))/$(or $(AGREEMENT_TABLE_$(level)$(OWN_SUFFIX)),eco_timing.txt) \
	    $(SIGNOFF_OUT)/$(level)$(OWN_SUFFIX) \
	    > $(OWN_OUT)/stage_agreement_$(level).txt 2>&1 \
	    && echo "=== stage summary against sign-off, $(level): passed" \
	    || { echo "=== stage summary against sign-off, $(level): FAILED"; status=1; };)) \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks of the 111 MHz grade
# ----------------------------------------------------------------------------
# The grade's scripts read its settings and constraints, hold the skew
# between the levels to 0.30 ns at the fast corner too, and run the
# testbench at the grade's clk period from its design file.
GRADE_LEVEL_SKEW_FAST = 0.30
GRADE_DESIGN_JSON     = designs/sparse_conv_111.json

OWN_SDC_DIR__111     = $(GRADE_SDC_DIR)
OWN_SDC_DIR__lp      = $(LP_SDC_DIR)
OWN_DESIGN_JSON__111 = $(GRADE_DESIGN_JSON)
OWN_DESIGN_JSON__lp  = designs/sparse_conv_lp.json

ifneq ($(OWN_GRADE),)
own-checks: export SDC_DIR         = $(OWN_SDC_DIR_$(OWN_GRADE))
own-checks: export SETTINGS_SUFFIX = $(OWN_GRADE)
own-checks: export LEVEL_SKEW_FAST = $(GRADE_LEVEL_SKEW_FAST)
own-checks: export DESIGN_JSON     = $(OWN_DESIGN_JSON_$(OWN_GRADE))
endif

.PHONY: own-checks-111 own-checks-lp
own-checks-111:
	@$(MAKE) --no-print-directory own-checks OWN_SUFFIX=$(GRADE_SUFFIX)

# The 100 MHz low-power build's databases, with the grade's scripts and
# limits, into a folder of its own. Each level's ECO stage summary must also
# agree with its sign-off run within 0.02 ns (scripts/stage_agreement).
own-checks-lp:
	@$(MAKE) --no-print-directory own-checks OWN_SUFFIX=$(LP_SUFFIX)

# Workload power of both levels of each release by part of the design, from
# their sign-off runs (scripts/power_breakdown)
POWER_SUFFIX_1.5 = _eco1 $(GRADE_SUFFIX)
POWER_SUFFIX_1.4 = $(LP_SUFFIX)
.PHONY: power-breakdown
power-breakdown:
	@status=0; $(foreach release,$(RELEASES),$(foreach suffix,$(POWER_SUFFIX_$(release)),\
	  scripts/power_breakdown/run.sh $(SIGNOFF_OUT) $(suffix) \
	  $(BUILD_ROOT)/power/$(release)$(subst -,,$(suffix)) || status=1;)) exit $$status

# The kit's TopMetal2 rule TM2.bR on each released level's final GDS, with
# KLayout's shielding off (scripts/tm2_wide_space): as the kit's deck writes
# it, the rule's wide lines share their edges with the layer, and shielding
# hides every pair, so sign-off's DRC finds none. SPOIL=1 checks copies whose
# own TopMetal2 is grown by 0.5 um a side, into a folder of their own.
TM2_LEVELS = quadrant_eco1 sparse_conv_eco1 quadrant_111 sparse_conv_111
TM2_OUT    = $(BUILD_ROOT)/tm2_wide_space$(if $(filter 1,$(SPOIL)),_spoiled)
.PHONY: tm2-wide-space
tm2-wide-space:
	@status=0; for level in $(TM2_LEVELS); do echo "=== $$level"; \
	  SPOIL=$(SPOIL) scripts/tm2_wide_space/run.sh $(BUILD_ROOT)/$$level/final.gds $${level%_*} \
	    $(TM2_OUT)/$$level || status=1; done; exit $$status

# ----------------------------------------------------------------------------
# Protocol models, outside CI
# ----------------------------------------------------------------------------
.PHONY: model
model:
	model/murphi/run.sh $(BUILD_ROOT)/murphi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Views of both levels from the final databases and the sign-off parasitics
# of a release. They depend on those only as files, so that a missing
# database stops the target rather than rebuilding the layout. The folders
# default to the 100 MHz levels after their ECO; HANDOFF_RELEASE= (empty)
# takes them before it, and each folder can be named on its own.
# HANDOFF_RELEASE=_111 takes the 111 MHz grade's databases, settings and
# constraints, and _lp (or RELEASE=1.4) those of the 100 MHz low-power
# build.
HANDOFF_RELEASE_1.5          = _eco1
HANDOFF_RELEASE_1.4          = $(LP_SUFFIX)
HANDOFF_RELEASE             ?= $(HANDOFF_RELEASE_$(RELEASE))
HANDOFF_GRADE                = $(filter $(GRADE_SUFFIX) $(LP_SUFFIX),$(HANDOFF_RELEASE))
HANDOFF_SDC_DIR             ?= $(if $(HANDOFF_GRADE),$(OWN_SDC_DIR_$(HANDOFF_GRADE)),$(SDC_DIR))
HANDOFF_BUILD_quadrant      ?= $(BUILD_ROOT)/quadrant$(HANDOFF_RELEASE)
HANDOFF_BUILD_sparse_conv   ?= $(BUILD_ROOT)/sparse_conv$(HANDOFF_RELEASE)
HANDOFF_SIGNOFF_quadrant    ?= $(SIGNOFF_OUT)/quadrant$(HANDOFF_RELEASE)
HANDOFF_SIGNOFF_sparse_conv ?= $(SIGNOFF_OUT)/sparse_conv$(HANDOFF_RELEASE)
HANDOFF_OUT                 ?= $(BUILD_ROOT)/handoff$(HANDOFF_RELEASE)
HANDOFF_CHECK_OUT           ?= $(OWN_OUT)/handoff_views$(HANDOFF_RELEASE)
HANDOFF_TOP_CHECK_OUT       ?= $(OWN_OUT)/handoff_top$(HANDOFF_RELEASE)
HANDOFF_LOGS     = $(HANDOFF_OUT)/logs
HANDOFF_LEVELS   = quadrant sparse_conv
HANDOFF_THREADS ?= 2
spef_name_slow   = slow_1p08V_125C
spef_name_typ    = typ_1p20V_25C
spef_name_fast   = fast_1p32V_m40C

# One Liberty view a mode and corner
handoff_views = $(1).gds $(1).lef $(1).v $(1)_pg.v \
                $(foreach mode,$(MODES),$(CORNERS:%=$(1)_$(mode)_%.lib)) \
                $(foreach mode,$(MODES),$(foreach corner,$(CORNERS),$(call handoff_min_$(1),$(mode),$(corner)))) \
                $(CORNERS:%=$(1)_%.spef) $(MODES:%=$(1)_%.sdc)
handoff_road  = FLOW_LEVEL=$(1)$(HANDOFF_GRADE) BUILD_DIR=$(HANDOFF_BUILD_$(1)) PARTITION_DIR=$(HANDOFF_OUT) \
                HANDOFF_DIR=$(HANDOFF_OUT) HANDOFF_THREADS=$(HANDOFF_THREADS) $(OPENROAD) -no_init -exit
handoff_log   = > $(HANDOFF_LOGS)/$(1).log 2>&1 || { tail -n 30 $(HANDOFF_LOGS)/$(1).log; false; }
handoff_inputs = $(HANDOFF_BUILD_$(1))/final.odb flow/handoff/views.tcl $(call settings,$(1)$(HANDOFF_GRADE)) \
                 $(HANDOFF_SDC_DIR)/$(1).sdc $(SDC_HELPER)

# The grade's sessions read its constraints.
ifneq ($(HANDOFF_GRADE),)
$(HANDOFF_OUT)/% handoff-check-one: export SDC_DIR         := $(HANDOFF_SDC_DIR)
$(HANDOFF_OUT)/% handoff-check-one: export SETTINGS_SUFFIX := $(HANDOFF_GRADE)
endif

# The top reads the partition's hand-off abstract and the view of its mode.
handoff_partition_quadrant    =
handoff_partition_sparse_conv = $(HANDOFF_OUT)/quadrant.lef
handoff_mode_quadrant         =
handoff_mode_sparse_conv      = $(HANDOFF_OUT)/quadrant_$(1)_$(2).lib

# The partition's view has a companion with the earliest clocked delays, for
# min analysis.
handoff_min_quadrant          = quadrant_$(1)_$(2)_min.lib
handoff_min_sparse_conv       =

# The GDS and SPEF copies carry fixed dates, so that they are repeatable.
define handoff_level
$(HANDOFF_OUT)/$(1).gds: $(HANDOFF_BUILD_$(1))/final.gds scripts/handoff/dates.py
	@mkdir -p $$(@D) && $(KLAYOUT_PY) scripts/handoff/dates.py write $$< $$@

$(HANDOFF_OUT)/$(1).lef $(HANDOFF_OUT)/$(1).v $(HANDOFF_OUT)/$(1)_pg.v &: flow/handoff/abstract.tcl \
    $(call handoff_inputs,$(1)) $(handoff_partition_$(1)) $(call handoff_mode_$(1),func,slow)
	@mkdir -p $(HANDOFF_LOGS) && echo "handoff: $(1) abstract and netlists"
	@$(call handoff_road,$(1)) flow/handoff/abstract.tcl $(call handoff_log,abstract_$(1))
endef

define handoff_corner
$(HANDOFF_OUT)/$(1)_$(2).spef: $(HANDOFF_SIGNOFF_$(1))/parasitics/$(spef_name_$(2)).spef scripts/handoff/dates.py
	@mkdir -p $$(@D) && $(KLAYOUT_PY) scripts/handoff/dates.py write $$< $$@
endef

define handoff_view
$(HANDOFF_OUT)/$(1)_$(2)_$(3).lib $(addprefix $(HANDOFF_OUT)/,$(call handoff_min_$(1),$(2),$(3))) &: \
    flow/handoff/liberty.tcl $(HANDOFF_OUT)/$(1)_$(3).spef \
    $(call handoff_inputs,$(1)) $(handoff_partition_$(1)) $(call handoff_mode_$(1),$(2),$(3))
	@mkdir -p $(HANDOFF_LOGS) && echo "handoff: $(1) Liberty, $(2) mode, $(3) corner"
	@HANDOFF_MODE=$(2) HANDOFF_CORNER=$(3) $(call handoff_road,$(1)) flow/handoff/liberty.tcl \
	  $(call handoff_log,liberty_$(1)_$(2)_$(3))
endef

# Each mode's constraints are written, then read back alone in a session of
# their own, which must give the same slack.
define handoff_mode
$(HANDOFF_OUT)/$(1)_$(2).sdc: flow/handoff/sdc.tcl $(HANDOFF_OUT)/$(1)_slow.spef $(HANDOFF_OUT)/$(1)_fast.spef \
    $(call handoff_inputs,$(1)) $(handoff_partition_$(1)) $(call handoff_mode_$(1),$(2),slow) \
    $(call handoff_mode_$(1),$(2),fast)
	@mkdir -p $(HANDOFF_LOGS) && echo "handoff: $(1) constraints, $(2) mode"
	@rm -f $$@ && HANDOFF_MODE=$(2) $(call handoff_road,$(1)) flow/handoff/sdc.tcl \
	  $(call handoff_log,sdc_$(1)_$(2))
	@HANDOFF_MODE=$(2) HANDOFF_CHECK=1 $(call handoff_road,$(1)) flow/handoff/sdc.tcl \
	  $(call handoff_log,sdc_check_$(1)_$(2)) || { rm -f $$@; exit 1; }
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(eval $(call handoff_corner,$(level),$(corner)))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(CORNERS),\
  $(eval $(call handoff_view,$(level),$(mode),$(corner))))))
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(eval $(call handoff_mode,$(level),$(mode)))))

HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level)))
# make handoff and make handoff-check serve the 100 MHz levels and then, in
# a make of their own, the grade's, each in its own folder. Naming
# HANDOFF_RELEASE or RELEASE=1.4 on the command line or in the environment
# serves that set alone.
HANDOFF_BOTH = $(if $(filter 1.5,$(RELEASE)),$(filter file,$(origin HANDOFF_RELEASE)))
.PHONY: handoff handoff-one handoff-check handoff-check-one
handoff: handoff-one
	$(if $(HANDOFF_BOTH),@$(MAKE) --no-print-directory handoff-one HANDOFF_RELEASE=$(GRADE_SUFFIX))
handoff-one: $(HANDOFF_OUT)/manifest.tsv
$(HANDOFF_OUT)/manifest.tsv: scripts/handoff/manifest.sh scripts/handoff/dates.py $(HANDOFF_FILES:%=$(HANDOFF_OUT)/%)
	@KLAYOUT_PY=$(KLAYOUT_PY) scripts/handoff/manifest.sh $(HANDOFF_OUT) \
	  $(HANDOFF_BUILD_quadrant) $(HANDOFF_SIGNOFF_quadrant) \
	  $(HANDOFF_BUILD_sparse_conv) $(HANDOFF_SIGNOFF_sparse_conv) $(HANDOFF_FILES)

# The top on the partition's hand-off views against flat timing, at each
# partition pin, in every mode at each corner of HANDOFF_CHECK_CORNERS, each
# mode and corner on the partition's view of that mode and corner. The grade
# then compares the top's own views with flat timing at each top port. Every
# corner that is handed off is compared unless a release names fewer.
HANDOFF_CHECK_CORNERS ?= $(CORNERS)
handoff_top_views = $(if $(HANDOFF_GRADE),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(HANDOFF_OUT)/sparse_conv_$(mode)_$(corner).lib)))
handoff-check: handoff-check-one
	$(if $(HANDOFF_BOTH),@$(MAKE) --no-print-directory handoff-check-one HANDOFF_RELEASE=$(GRADE_SUFFIX))
handoff-check-one: $(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS),\
  $(HANDOFF_OUT)/quadrant_$(mode)_$(corner).lib $(HANDOFF_OUT)/quadrant_$(mode)_$(corner)_min.lib)) \
  $(handoff_top_views)
	@COMPARE_CORNERS="$(HANDOFF_CHECK_CORNERS)" scripts/flat_timing/compare.sh $(HANDOFF_SIGNOFF_sparse_conv) \
	  $(HANDOFF_SIGNOFF_quadrant) $(HANDOFF_OUT) $(HANDOFF_CHECK_OUT)
	$(if $(HANDOFF_GRADE),@COMPARE_CORNERS="$(HANDOFF_CHECK_CORNERS)" scripts/flat_timing/compare_top.sh \
	  $(HANDOFF_SIGNOFF_sparse_conv) $(HANDOFF_SIGNOFF_quadrant) $(HANDOFF_OUT) $(HANDOFF_TOP_CHECK_OUT))
