# ============================================================================
# eco.mk : metal-only change on the released base layers
# ============================================================================

# The base layers are built from rtl/, tb/ and model/ as the last all-layer
# release left them. A change of function is a set of patches in eco/,
# applied to a copy of the sources, and every check of the function reads
# that copy while the change is made. Release 1.5 carries no patch, and
# neither make signoff nor CI runs this stage.
ECO_DIR          := build/eco
ECO_SRC          := $(ECO_DIR)/src
ECO_PATCHES      := $(sort $(wildcard eco/*.patch))
ECO_SOURCES      := $(wildcard rtl/*.sv model/*.sv models/*.sv tb/*.sv tb/*.vlt tests/*.sh tests/unit/* tests/trace/*)
ECO_RTL           = $(addprefix $(ECO_SRC)/,$(RTL))

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/applied: $(ECO_SOURCES) $(ECO_PATCHES)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl model models tb tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -N -d $(ECO_SRC) < $$patch || { echo "eco: FAIL $$patch does not apply"; exit 1; }; \
	done
	@printf '%s\n' $(ECO_PATCHES) > $@
	@echo "eco: $(words $(ECO_PATCHES)) patches applied to a copy of the sources in $(ECO_SRC)"

# ----------------------------------------------------------------------------
# Synthesis of the changed RTL
# ----------------------------------------------------------------------------

# Only the reference of sign-off's equivalence: the layout keeps the base's
# netlist.
ECO_SYNTH        := $(ECO_DIR)/synth

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)/synth.v

$(ECO_DIR)/stamps/synth.sha: FORCE $(ECO_SRC)/applied
	@$(STAMP) $@ $(ECO_RTL) tools/synth.tcl $(SYNTH_SDC) $(LIBRARIES)

$(ECO_SYNTH)/synth.v: $(ECO_DIR)/stamps/synth.sha
	@mkdir -p $(ECO_DIR)/logs $(ECO_SYNTH)
	@echo "== synthesis of the changed RTL"
	@$(SYNTH_RUN) $(ECO_SYNTH) $(subst $(space),$(comma),$(SYNTH_SDC)) $(ECO_RTL) > $(ECO_DIR)/logs/0_synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/0_synth.log; exit 1; }
	@grep -h "FLOW-040" $(ECO_DIR)/logs/0_synth.log

# ----------------------------------------------------------------------------
# Sources of the sign-off configurations
# ----------------------------------------------------------------------------

# The function checks read the changed sources through a copy of
# design.json whose RTL, model and bench lie in the patched copy.
$(ECO_SRC)/design.json: design.json $(ECO_SRC)/applied
	@sed -e 's#"\(rtl\|model\|tb\)/#"$(ECO_SRC)/\1/#' design.json > $@

eco-sources: $(ECO_SRC)/design.json

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------

# The base release's finished DEF as a whole and its GDS layer by layer, so
# that a change is made on the layers that were released. make
# base-checksums writes both files from the release build.
BASE_RELEASE     := 1.5
BASE_DEF_SUM     := eco/base_release$(subst .,,$(BASE_RELEASE))_def.sha256
BASE_GDS_SUMS    := eco/base_release$(subst .,,$(BASE_RELEASE))_gds.txt

.PHONY: base-check base-checksums

# The check reads the base as it stands and never rebuilds it, so that a
# planted fault is judged as planted.
base-check:
	@sum=$$(sha256sum < $(FLOW)/6_final.def | cut -d' ' -f1); \
	  expected=$$(grep -v '^#' $(BASE_DEF_SUM) | cut -d' ' -f1); \
	  if [ "$$sum" != "$$expected" ]; then \
	    echo "base_check: FAIL $(FLOW)/6_final.def has SHA-256 $$sum, release $(BASE_RELEASE)'s is $$expected"; exit 1; \
	  fi
	@$(PYTHON_EXE) scripts/gds_layers.py verify $(FLOW)/final/final.gds --against $(BASE_GDS_SUMS) \
	  || { echo "base_check: FAIL the GDS of the base differs from release $(BASE_RELEASE)'s"; exit 1; }
	@echo "base_check: PASS the base's DEF and GDS layers equal release $(BASE_RELEASE)'s"

$(ECO_DIR)/base.ok: $(FLOW)/6_final.def $(FLOW)/final/final.gds $(BASE_DEF_SUM) $(BASE_GDS_SUMS) scripts/gds_layers.py
	@mkdir -p $(ECO_DIR)
	@rm -f $@
	@$(MAKE) --no-print-directory base-check
	@touch $@

base-checksums: $(FLOW)/6_final.def $(FLOW)/final/final.gds
	@mkdir -p eco
	@{ echo "# Release $(BASE_RELEASE)'s finished DEF, written by make base-checksums"; \
	   echo "$$(sha256sum < $(FLOW)/6_final.def | cut -d' ' -f1)  6_final.def"; } > $(BASE_DEF_SUM)
	@$(PYTHON_EXE) scripts/gds_layers.py checksum $(FLOW)/final/final.gds --output $(BASE_GDS_SUMS)
	@sed -i "1i # Release $(BASE_RELEASE)'s GDS layer by layer, written by make base-checksums" $(BASE_GDS_SUMS)

# ----------------------------------------------------------------------------
# Metal-only change on the routed base
# ----------------------------------------------------------------------------

# A two-gate form with its detour costs up to about 50 ps at SS, and each
# bit keeps 20 ps beyond it at both grades, else it takes a one-gate form.
ECO_TWO_GATE_PS  := 50
ECO_MARGIN_PS    := 20
ECO_BASE_PARASITICS := build/signoff/base
ECO_BASE_SPEF    := $(ECO_BASE_PARASITICS)/parasitics/SS.spef
ECO_SCRIPTS      := flow/eco_cones.tcl flow/eco_slack.tcl flow/eco_edit.tcl flow/eco_route.tcl flow/eco_finish.tcl \
                    flow/eco_loads.tcl scripts/eco_def.py flow/port_reference.tcl
ECO_ENV           = ECO_DIR=$(ECO_DIR) ECO_BASE_DEF=$(FLOW)/6_final.def ECO_SYNTH_NETLIST=$(ECO_SYNTH)/synth.v \
                    ECO_TWO_GATE_PS=$(ECO_TWO_GATE_PS) ECO_MARGIN_PS=$(ECO_MARGIN_PS)

# $(1) step name, $(2) command; the log keeps the step's output.
define eco_step
	echo "== eco $(1)"; \
	$(2) > $(ECO_DIR)/logs/$(1).log 2>&1 || { tail -20 $(ECO_DIR)/logs/$(1).log; echo "eco: FAIL $(1), see $(ECO_DIR)/logs/$(1).log"; exit 1; }
endef

.PHONY: eco
eco: $(ECO_LAYOUT)/6_final.odb

$(ECO_DIR)/stamps/eco.sha: FORCE $(ECO_DIR)/base.ok $(ECO_SYNTH)/synth.v $(ECO_SRC)/design.json
	@$(STAMP) $@ $(FLOW)/6_final.def $(ECO_SYNTH)/synth.v $(ECO_SCRIPTS) constraints/func.sdc constraints/func_1600.sdc \
	  $(FLOW_SDC) $(LIBRARIES) flow/spares_used.txt -- $(ECO_TWO_GATE_PS) $(ECO_MARGIN_PS)

$(ECO_LAYOUT)/6_final.odb: $(ECO_DIR)/stamps/eco.sha
	@mkdir -p $(ECO_DIR)/logs
	@$(call eco_step,base_parasitics,signoff run signoff/$(DESIGN_NAME).toml --only parasitics \
	  --out $(ECO_BASE_PARASITICS) -D flow=$(FLOW))
	@test -s $(ECO_BASE_SPEF) || { echo "eco: FAIL no extraction of the base in $(ECO_BASE_SPEF)"; exit 1; }
	@$(call eco_step,cones,$(ECO_ENV) $(PNR_RUN) flow/eco_cones.tcl)
	@$(call eco_step,slack_1475,SLACK_DEF=$(FLOW)/6_final.def SLACK_SPEF=$(ECO_BASE_SPEF) SLACK_SDC=constraints/func.sdc \
	  SLACK_GRADE=1475 SLACK_REPORT=$(ECO_DIR)/slack_1475.txt SLACK_CONES=$(ECO_DIR)/cones.txt \
	  SLACK_TAPS=$(ECO_DIR)/reset_taps.txt $(TIMER_RUN) flow/eco_slack.tcl)
	@$(call eco_step,slack_1600,SLACK_DEF=$(FLOW)/6_final.def SLACK_SPEF=$(ECO_BASE_SPEF) SLACK_SDC=constraints/func_1600.sdc \
	  SLACK_GRADE=1600 SLACK_REPORT=$(ECO_DIR)/slack_1600.txt SLACK_CONES=$(ECO_DIR)/cones.txt \
	  SLACK_TAPS=$(ECO_DIR)/reset_taps.txt $(TIMER_RUN) flow/eco_slack.tcl)
	@$(call eco_step,edit,$(ECO_ENV) $(PNR_RUN) flow/eco_edit.tcl)
	@diff -q <(grep -v '^#' flow/spares_used.txt) $(ECO_DIR)/spares_used.txt > /dev/null \
	  || { echo "eco: FAIL the spares chosen differ from flow/spares_used.txt"; diff <(grep -v '^#' flow/spares_used.txt) $(ECO_DIR)/spares_used.txt; exit 1; }
	@$(call eco_step,prepare,python3 scripts/eco_def.py prepare --edited $(ECO_DIR)/edited.def \
	  --kept $(ECO_DIR)/kept_pins.txt --freed $(ECO_DIR)/freed_pins.txt --output $(ECO_DIR)/prepared.def)
	@$(call eco_step,route,$(ECO_ENV) $(PNR_RUN) flow/eco_route.tcl)
	@grep -v '_low$$' $(ECO_DIR)/changed_nets.txt > $(ECO_DIR)/routed_nets.txt
	@$(call eco_step,splice,python3 scripts/eco_def.py splice --base $(ECO_DIR)/prepared.def \
	  --routed $(ECO_DIR)/routed.def --nets $(ECO_DIR)/routed_nets.txt --output $(ECO_DIR)/patched.def)
	@$(call eco_step,finish,$(ECO_ENV) $(PNR_RUN) flow/eco_finish.tcl)
	@$(call eco_step,loads_before,$(ECO_ENV) LOADS_DEF=$(FLOW)/6_final.def LOADS_SPEF=$(FLOW)/6_final.spef \
	  LOADS_SDC=$(FLOW_SDC) LOADS_PINS=$(ECO_DIR)/load_pins.txt LOADS_REPORT=$(ECO_DIR)/loads_before.txt \
	  LOADS_LABEL=base $(PNR_RUN) flow/eco_loads.tcl)
	@$(call eco_step,loads_after,$(ECO_ENV) LOADS_DEF=$(ECO_DIR)/6_final.def LOADS_SPEF=$(ECO_DIR)/6_final.spef \
	  LOADS_SDC=$(FLOW_SDC) LOADS_PINS=$(ECO_DIR)/load_pins.txt LOADS_REPORT=$(ECO_DIR)/loads_after.txt \
	  LOADS_LABEL=changed $(PNR_RUN) flow/eco_loads.tcl)
	@grep -h "^eco_edit:\|^eco_def:\|^Corner [a-z]" $(ECO_DIR)/logs/edit.log $(ECO_DIR)/logs/prepare.log \
	  $(ECO_DIR)/logs/splice.log $(ECO_DIR)/logs/finish.log

# ----------------------------------------------------------------------------
# Masks of the change
# ----------------------------------------------------------------------------

# The layers and 10 um windows that the change touched, and the flow's DRC
# deck on every changed window and its neighbours in both GDS. Sign-off's
# DRC samples a fifth of the die's windows, which may hold none of them.
MASK_DIR         := $(ECO_DIR)/masks

.PHONY: check-masks
check-masks:
	@mkdir -p $(MASK_DIR)
	@set -o pipefail; $(PYTHON_EXE) scripts/gds_layers.py compare $(FLOW)/final/final.gds $(ECO_LAYOUT)/final/final.gds \
	  --output $(MASK_DIR)/windows.txt | tee $(MASK_DIR)/compare.txt
	@set -o pipefail; $(PYTHON_EXE) scripts/window_drc.py --base $(FLOW)/final/final.gds --changed $(ECO_LAYOUT)/final/final.gds \
	  --windows $(MASK_DIR)/windows.txt --work $(MASK_DIR)/drc --jobs 4 --metal | tee $(MASK_DIR)/drc.txt

# ----------------------------------------------------------------------------
# Endpoints moved by the change
# ----------------------------------------------------------------------------

# Every endpoint's slack at the grade against the base's, both from
# sign-off's own runs, grouped by cause: the changed cones, the reset taps'
# loads, the port budgets and the coupling of the new wires.
ECO_BASE_TIMING  ?= build/signoff/base_timing$(GRADE_SUFFIX)
ECO_NEW_TIMING   ?= build/signoff/$(GRADE_NAME)

.PHONY: eco-endpoints
eco-endpoints: THREADS = 4
eco-endpoints:
	@mkdir -p $(ECO_DIR)/endpoints
	@test -s $(ECO_BASE_TIMING)/timing/func/SS/sta.tsv \
	  || signoff run $(SIGNOFF_CONFIG) --only slack --out $(ECO_BASE_TIMING) -D flow=$(FLOW) > /dev/null
	@python3 scripts/eco_endpoints.py $(ECO_ENDPOINT_ARGS) --list $(ECO_DIR)/endpoints/coupling$(GRADE_SUFFIX).txt > /dev/null
	@PATHS_DEF=$(ECO_LAYOUT)/6_final.def PATHS_SPEF=$(ECO_NEW_TIMING)/parasitics/SS.spef PATHS_SDC=$(GRADE_FUNC_SDC) \
	  PATHS_LIST=$(ECO_DIR)/endpoints/coupling$(GRADE_SUFFIX).txt PATHS_REPORT=$(ECO_DIR)/endpoints/paths$(GRADE_SUFFIX).rpt \
	  $(TIMER_RUN) flow/eco_paths.tcl > $(ECO_DIR)/logs/eco_paths$(GRADE_SUFFIX).log 2>&1 \
	  || { tail -5 $(ECO_DIR)/logs/eco_paths$(GRADE_SUFFIX).log; echo "eco_endpoints: FAIL paths"; exit 1; }
	@set -o pipefail; python3 scripts/eco_endpoints.py $(ECO_ENDPOINT_ARGS) --paths $(ECO_DIR)/endpoints/paths$(GRADE_SUFFIX).rpt \
	  | tee $(ECO_DIR)/endpoints/endpoints$(GRADE_SUFFIX).txt

ECO_ENDPOINT_ARGS = --base-timing $(ECO_BASE_TIMING)/timing/func/SS/sta.tsv \
  --new-timing $(ECO_NEW_TIMING)/timing/func/SS/sta.tsv --base-spef $(ECO_BASE_TIMING)/parasitics/SS.spef \
  --new-spef $(ECO_NEW_TIMING)/parasitics/SS.spef --def $(ECO_LAYOUT)/6_final.def --cones $(ECO_DIR)/cones.txt \
  --changed $(ECO_DIR)/changed_nets.txt
