# ============================================================================
# Makefile : build of the bluebottle_mcf hard macro
# ============================================================================

include tools/tools.mk
include flow/config.mk
include mk/grade.mk

SHELL          := /bin/bash
.DELETE_ON_ERROR:
.PHONY: FORCE

# ============================================================================
# Synthesis and layout
# ============================================================================

FLOW           := build/flow
LOGS           := $(FLOW)/logs

# The layout that is handed off and signed off. A metal-only change writes
# its own (mk/eco.mk) on the layout built here.
LAYOUT         := $(FLOW)
STAMPS         := $(FLOW)/stamps
ECO_LAYOUT     := build/eco
export RUN_DIR := $(FLOW)
export THREADS

RTL            := rtl/mcf_pkg.sv $(filter-out rtl/mcf_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FLOW_SDC       := constraints/flow.sdc
SYNTH_SDC      := $(FLOW_SDC) constraints/synth_margin.sdc
LIBRARIES      := flow/libraries.tcl flow/config.mk tools/tools.mk $(PNR_HOOKS)
STAMP           = flow/stamp.sh

# Settings of flow/config.mk go into every stamp, so a value given on the
# command line redoes the stages too.
SETTINGS       := DIE_HEIGHT CORE_UTILIZATION MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY \
                  CELL_PAD_IN_SITES_GLOBAL_PLACEMENT TRUNK_BUF TRUNK_HOPS REGION_DELAY CTS_BUF_LIST CTS_ROOT_BUF CTS_LEAF_BUF CTS_MAX_SLEW CTS_MAX_SKEW \
                  SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                  MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS
SETTING_WORDS   = $(foreach setting,$(SETTINGS),$(setting)=$(subst $(space),_,$($(setting))))
empty          :=
space          := $(empty) $(empty)
comma          := ,

# Each stage's stamp holds the contents of its inputs, so a stage is redone
# when an input changes, not when it is only rebuilt alike.

# Runs one layout stage in the router, logging it, and fails with its tail.
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@$(PNR_RUN) flow/$(1).tcl > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }
endef

.DEFAULT_GOAL  := all
.PHONY: all synth floorplan place cts groute route close final
all: final gds views picture

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(FLOW)/synth/synth.v

$(STAMPS)/synth.sha: FORCE
	@$(STAMP) $@ $(RTL) tools/synth.tcl $(SYNTH_SDC) $(LIBRARIES)

$(FLOW)/synth/synth.v: $(STAMPS)/synth.sha
	@mkdir -p $(LOGS) $(FLOW)/synth
	@echo "== synthesis"
	@$(SYNTH_RUN) $(FLOW)/synth $(subst $(space),$(comma),$(SYNTH_SDC)) $(RTL) > $(LOGS)/0_synth.log 2>&1 || { tail -20 $(LOGS)/0_synth.log; exit 1; }
	@grep -h "FLOW-040" $(LOGS)/0_synth.log

# ----------------------------------------------------------------------------
# Floorplan, placement, clock tree, routing
# ----------------------------------------------------------------------------

floorplan: $(FLOW)/1_floorplan.odb
place:     $(FLOW)/2_place.odb
cts:       $(FLOW)/3_cts.odb
groute:    $(FLOW)/4_groute.odb
route:     $(FLOW)/5_route.odb
close:     $(FLOW)/5_close.odb
final:     $(FLOW)/6_final.odb

$(STAMPS)/floorplan.sha: FORCE $(FLOW)/synth/synth.v
	@$(STAMP) $@ $(FLOW)/synth/synth.v flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/grid.tcl \
	  $(wildcard flow/scan_swap.tcl) $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/1_floorplan.odb: $(STAMPS)/floorplan.sha
	$(call run_stage,floorplan,1_floorplan)

$(STAMPS)/place.sha: FORCE $(FLOW)/1_floorplan.odb
	@$(STAMP) $@ $(FLOW)/1_floorplan.odb flow/place.tcl flow/layers.tcl \
	  $(wildcard flow/slices.tcl flow/scan_stitch.tcl flow/spares.tcl) $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/2_place.odb: $(STAMPS)/place.sha
	$(call run_stage,place,2_place)

$(STAMPS)/cts.sha: FORCE $(FLOW)/2_place.odb
	@$(STAMP) $@ $(FLOW)/2_place.odb $(FLOW)/2_scan_chains.txt flow/cts.tcl flow/clock_regions.tcl flow/clock_trunk.tcl flow/region_balance.tcl flow/gate_pair.tcl flow/sram_clocks.tcl flow/gate_balance.tcl flow/port_clocks.tcl flow/layers.tcl $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/3_cts.odb: $(STAMPS)/cts.sha
	$(call run_stage,cts,3_cts)

$(STAMPS)/groute.sha: FORCE $(FLOW)/3_cts.odb
	@$(STAMP) $@ $(FLOW)/3_cts.odb flow/groute.tcl flow/layers.tcl $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/4_groute.odb: $(STAMPS)/groute.sha
	$(call run_stage,groute,4_groute)

$(STAMPS)/route.sha: FORCE $(FLOW)/4_groute.odb
	@$(STAMP) $@ $(FLOW)/4_groute.odb $(FLOW)/4_groute.guide flow/droute.tcl flow/repair_round.tcl \
	  flow/gate_balance.tcl flow/port_clocks.tcl flow/port_reference.tcl flow/hold_trim.tcl flow/hold_margin.tcl flow/hold_prune.tcl flow/trunk_trim.tcl flow/region_balance_sample.tcl flow/setup_repair.tcl flow/notch.tcl flow/layers.tcl $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/5_route.odb: $(STAMPS)/route.sha
	$(call run_stage,droute,5_route)

# The close stage: input hold, hold cells sign-off can spare and threshold
# recovery on the routed design, timed from a fresh port reference
$(STAMPS)/close.sha: FORCE $(FLOW)/5_route.odb
	@$(STAMP) $@ $(FLOW)/5_route.odb flow/close.tcl flow/input_hold.tcl flow/vt_recover.tcl flow/hold_prune.tcl \
	  flow/hold_spare.tcl flow/hold_spare.txt \
	  flow/repair_round.tcl flow/port_reference.tcl flow/notch.tcl flow/layers.tcl $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/5_close.odb: $(STAMPS)/close.sha
	$(call run_stage,close,5_close)

$(STAMPS)/final.sha: FORCE $(FLOW)/5_close.odb
	@$(STAMP) $@ $(FLOW)/5_close.odb flow/finish.tcl flow/port_reference.tcl $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/6_final.odb: $(STAMPS)/final.sha
	$(call run_stage,finish,6_final)

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------

# A timing repair round; the metal-only change is the eco target of
# mk/eco.mk.
.PHONY: repair-round
repair-round: $(FLOW)/7_eco.odb

$(STAMPS)/repair_round.sha: FORCE $(FLOW)/6_final.odb
	@$(STAMP) $@ $(FLOW)/6_final.odb flow/eco.tcl flow/repair_round.tcl flow/notch.tcl \
	  $(FLOW_SDC) $(LIBRARIES) -- $(SETTING_WORDS)
$(FLOW)/7_eco.odb: $(STAMPS)/repair_round.sha
	$(call run_stage,eco,7_eco)

# ============================================================================
# Hand-off views
# ============================================================================

VIEWS          := $(LAYOUT)/final
GDS_FILES      := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LEF_FILES      := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The picture is drawn from a routed DEF, by default the finished layout.
PICTURE_DEF    ?= $(LAYOUT)/6_final.def
PICTURE_PNG    ?= $(LAYOUT)/layout.png

.PHONY: views gds lef liberty netlist spef sdc picture
views: gds lef liberty netlist spef sdc

gds:     $(VIEWS)/final.gds
lef:     $(VIEWS)/$(DESIGN_NAME).lef
liberty: $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib \
         $(VIEWS)/$(DESIGN_NAME)_slow_arcs.tsv $(VIEWS)/$(DESIGN_NAME)_fast_arcs.tsv
netlist: $(VIEWS)/$(DESIGN_NAME).v
spef:    $(VIEWS)/$(DESIGN_NAME).spef
sdc:     $(VIEWS)/$(DESIGN_NAME).sdc $(VIEWS)/$(DESIGN_NAME)_1600.sdc
picture: $(PICTURE_PNG)

# The stream tool finds the cell LEFs relative to the DEF's folder, so its
# technology file is made at run time beside the DEF. A metal-only change's
# layout is streamed as well, for the comparison of its masks.
define stream_rules
$(1)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $$< --output $$@ \
	  --lef-files $(LEF_FILES) --reference-dir $(1)/final

$(1)/final/final.gds: $(1)/6_final.odb $(1)/klayout.lyt
	@mkdir -p $(1)/final $(1)/logs
	@echo "== stream merge of $(1)"
	@GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' $(STREAM_RUN) -rd design_name=$(DESIGN_NAME) \
	  -rd in_def=$(1)/final/final.def -rd in_files="$(GDS_FILES)" -rd seal_file="" \
	  -rd out_file=$$@ -rd tech_file=$(1)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(1)/logs/7_gds.log 2>&1 || { tail -20 $(1)/logs/7_gds.log; exit 1; }
endef
$(eval $(call stream_rules,$(FLOW)))
$(eval $(call stream_rules,$(ECO_LAYOUT)))

$(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/$(DESIGN_NAME).sdc $(VIEWS)/$(DESIGN_NAME)_1600.sdc &: $(LAYOUT)/6_final.odb \
  flow/views.tcl scripts/abstract_outline.py constraints/func.sdc constraints/func_1600.sdc
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	@echo "== views"
	@RUN_DIR=$(LAYOUT) $(PNR_RUN) flow/views.tcl > $(LAYOUT)/logs/8_views.log 2>&1 \
	  || { tail -20 $(LAYOUT)/logs/8_views.log; exit 1; }
	@python3 scripts/abstract_outline.py --lef $(VIEWS)/$(DESIGN_NAME).raw.lef --def $(LAYOUT)/6_final.def \
	  --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --output $(VIEWS)/$(DESIGN_NAME).lef
	@rm $(VIEWS)/$(DESIGN_NAME).raw.lef

$(VIEWS)/$(DESIGN_NAME)_%.lib: $(LAYOUT)/6_final.odb flow/timing_view.tcl constraints/func.sdc
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	@echo "== timing view $*"
	@RUN_DIR=$(LAYOUT) VIEW_CORNER=$* $(PNR_RUN) flow/timing_view.tcl > $(LAYOUT)/logs/8_timing_$*.log 2>&1 \
	  || { tail -20 $(LAYOUT)/logs/8_timing_$*.log; exit 1; }

# The views check compares each view with the layout's own arcs, timed apart
# from the view at the check's slew and load.
$(VIEWS)/$(DESIGN_NAME)_%_arcs.tsv: $(LAYOUT)/6_final.odb flow/view_arcs.tcl constraints/func.sdc
	@mkdir -p $(VIEWS) $(LAYOUT)/logs
	@echo "== timing view arcs $*"
	@RUN_DIR=$(LAYOUT) VIEW_CORNER=$* VIEW_SLEW=$(VIEW_SLEW) VIEW_LOAD=$(VIEW_LOAD) $(PNR_RUN) flow/view_arcs.tcl \
	  > $(LAYOUT)/logs/8_arcs_$*.log 2>&1 || { tail -20 $(LAYOUT)/logs/8_arcs_$*.log; exit 1; }

$(VIEWS)/$(DESIGN_NAME).v: $(LAYOUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/6_final.v $@

$(VIEWS)/$(DESIGN_NAME).spef: $(LAYOUT)/6_final.odb
	@mkdir -p $(VIEWS)
	cp $(LAYOUT)/6_final.spef $@

# The netlist and SPEF are timed once by another timer, with the committed
# form of the constraints, and compared with sign-off's slack.
.PHONY: time-views
time-views:
	@mkdir -p $(LOGS)
	@echo "== views timed at the slow corner"
	@$(STA_RUN) flow/time_views.tcl > $(LOGS)/8_time_views.log 2>&1 || { tail -20 $(LOGS)/8_time_views.log; exit 1; }
	@grep -h "^views slow:" $(LOGS)/8_time_views.log

# The committed copies of the small views are renewed from a built run.
COMMITTED_VIEWS := $(DESIGN_NAME).lef $(DESIGN_NAME)_slow.lib $(DESIGN_NAME)_fast.lib $(DESIGN_NAME).sdc \
                   $(DESIGN_NAME)_1600.sdc

.PHONY: update-views
update-views: lef liberty sdc
	@mkdir -p views
	@cp $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS)) views/
	@echo "views: $(COMMITTED_VIEWS) copied from $(VIEWS)"

$(FLOW)/6_final.def: $(FLOW)/6_final.odb
$(ECO_LAYOUT)/6_final.def: $(ECO_LAYOUT)/6_final.odb

$(PICTURE_PNG): $(PICTURE_DEF) scripts/picture.py scripts/layout.py flow/spares_used.txt
	@mkdir -p $(LOGS)
	@echo "== picture"
	@$(PYTHON_EXE) scripts/picture.py --def $(PICTURE_DEF) --lef $(LEF_FILES) --used flow/spares_used.txt --out $@ \
	  > $(LOGS)/9_picture.log 2>&1 || { tail -20 $(LOGS)/9_picture.log; exit 1; }

# ============================================================================
# Cleaning
# ============================================================================

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW)

# ============================================================================
# Verification, checks and sign-off
# ============================================================================

include mk/eco.mk
include tools/equiv.mk
include tools/sim.mk
include tests/bench.mk
include mk/gate.mk
include mk/checks.mk
include mk/verify.mk
include mk/power.mk
include mk/repair.mk
include mk/reach.mk
include mk/ports.mk
include mk/clock.mk
include mk/cycles.mk
