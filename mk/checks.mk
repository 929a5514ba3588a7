# ============================================================================
# checks.mk : the project's own layout and scan checks
# ============================================================================

include tools/scan_shift.mk

CHECK_LEFS          = $(LEF_FILES)
LAYOUT_DEF         ?= $(LAYOUT)/6_final.def
LAYOUT_NETLIST     ?= $(LAYOUT)/6_final.v
FLOORPLAN_DEF      ?= $(LAYOUT_DEF)
SCAN_CHAINS         = $(FLOW)/scan_chains.txt
SCAN_SHIFT_DIR      = $(LAYOUT)/scan_shift
KIT_CELLS           = $(PLATFORM_DIR)/verilog/stdcell

# Specification's targets
UTILIZATION_TARGET  = 63
UTILIZATION_GROWTH  = 15
TOP_SIGNAL_LAYER    = M7
SLVT_LIMIT          = 35
TURN_AROUND_LIMIT   = 10

# Half of the 20 um channel between paired banks
SLICE_REACH         = 10

# Spare cells: every standard cell outside the slice regions within about
# 10 um of a cluster, in x and in y, and the spares that a later change
# connects. The grid's rows stand 15.66 um apart, so a cell midway between
# two clusters' rows lies up to 10.9 um from both.
SPARE_REACH         = 11
SPARES_USED         = flow/spares_used.txt
PLACED_DEF         ?= $(FLOW)/2_place.def

# Hand-off views
CLOCK_PERIOD        = $(GRADE_PERIOD)
SUPPLY_LAYER        = M7
VIEW_SLEW           = 20
VIEW_LOAD           = 4
ABSTRACT_TABLE      = views/abstract_release10.csv

NOTCH_REACH         = 0

# The checks read the layout as it stands and never rebuild it, so that a
# planted fault is checked as planted. A missing file fails the check.
.PHONY: checks check-floorplan check-slices check-slvt check-scan check-views check-turn-around check-soc-place \
        check-sram-clocks check-spares
checks: check-floorplan check-slices check-slvt check-scan check-views check-turn-around check-soc-place \
        check-sram-clocks check-spares

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

check-floorplan:
	@python3 scripts/check_floorplan.py --def $(FLOORPLAN_DEF) --lef $(CHECK_LEFS) \
	  --settings flow/config.mk --chains $(SCAN_CHAINS) --top-layer $(TOP_SIGNAL_LAYER) \
	  --utilization $(UTILIZATION_TARGET) --growth $(UTILIZATION_GROWTH)

check-slices:
	@python3 scripts/check_slices.py --def $(LAYOUT_DEF) --lef $(CHECK_LEFS) \
	  --slices $(FLOW)/slices.txt --reach $(SLICE_REACH)

check-slvt:
	@python3 scripts/slvt_share.py $(LAYOUT_NETLIST) --limit $(SLVT_LIMIT)

check-spares:
	@python3 scripts/check_spares.py --def $(LAYOUT_DEF) --placed $(PLACED_DEF) --lef $(CHECK_LEFS) \
	  --chains $(SCAN_CHAINS) --used $(SPARES_USED) --reach $(SPARE_REACH) --slices $(FLOW)/slices.txt

# Lead, slew, gate enable setup and hold of every SRAM clock pin, one corner
# a session, on the routed layout by default (SRAM_CLOCK_STAGE=3_cts after
# the clock tree)
SRAM_CLOCK_STAGE   ?= 6_final
SRAM_CLOCK_DIR     ?= $(if $(filter 6_final,$(SRAM_CLOCK_STAGE)),$(LAYOUT),$(FLOW))

check-sram-clocks:
	@mkdir -p $(LOGS)
	@status=0; \
	for corner in fast slow; do \
	  log=$(LOGS)/sram_clocks_$(SRAM_CLOCK_STAGE)_$${corner}$(GRADE_SUFFIX).log; \
	  RUN_DIR=$(SRAM_CLOCK_DIR) REPORT_STAGE=$(SRAM_CLOCK_STAGE) REPORT_SDC=$(GRADE_FUNC_SDC) CORNERS=$$corner \
	    $(PNR_RUN) flow/sram_clock_report.tcl > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -h '^sram_clocks: \(PASS\|FAIL\)' $$log); \
	  if [ $$code -ne 0 ] || [ -z "$$verdict" ]; then \
	    echo "$${verdict:-sram_clocks: FAIL $(SRAM_CLOCK_STAGE) $$corner: no verdict, see $$log}"; status=1; \
	  else \
	    echo "$$verdict"; \
	  fi; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

check-views:
	@python3 scripts/check_views.py --design $(DESIGN_NAME) --def $(LAYOUT_DEF) \
	  --tech $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lef $(VIEWS)/$(DESIGN_NAME).lef \
	  --abstract-table $(ABSTRACT_TABLE) \
	  --liberty $(VIEWS)/$(DESIGN_NAME)_slow.lib $(VIEWS)/$(DESIGN_NAME)_fast.lib \
	  --arcs $(VIEWS)/$(DESIGN_NAME)_slow_arcs.tsv $(VIEWS)/$(DESIGN_NAME)_fast_arcs.tsv \
	  --sdc $(VIEWS)/$(GRADE_NAME).sdc --netlist $(VIEWS)/$(DESIGN_NAME).v --spef $(VIEWS)/$(DESIGN_NAME).spef \
	  --config $(SIGNOFF_CONFIG) --period $(CLOCK_PERIOD) --top-layer $(TOP_SIGNAL_LAYER) \
	  --supply-layer $(SUPPLY_LAYER) --notch-reach $(NOTCH_REACH) --slew $(VIEW_SLEW) --load $(VIEW_LOAD)

# ----------------------------------------------------------------------------
# Placement scripts in a trial top
# ----------------------------------------------------------------------------

# The origins are whole microns, off the placement grid, so that the
# script's snap has work to do.
SOC_DIR             = build/soc
SOC_DIE             = 680 180
SOC_MCF0_AT        ?= 10 10
SOC_MCF1_AT        ?= 350 10
SOC_HALO            = 2.16

# Two instances side by side with their notches facing each other, then the
# same pair flipped, so that every allowed orientation is placed once.
SOC_ORIENTATIONS    = R0,MY MX,R180

# The kit's technology LEF leaves OVERLAP commented out, so the trial reads
# a copy with the layer defined, made here at run time.
check-soc-place: THREADS = 2
check-soc-place: flow/soc_place.tcl scripts/soc_trial.tcl scripts/check_soc_place.py views/$(DESIGN_NAME).lef
	@rm -rf $(SOC_DIR)
	@mkdir -p $(SOC_DIR)
	@sed -e 's/^#\(LAYER OVERLAP\)/\1/' -e 's/^#\(  TYPE OVERLAP ;\)/\1/' -e 's/^#\(END OVERLAP\)/\1/' \
	  $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(SOC_DIR)/tech.lef
	@grep -q "^LAYER OVERLAP" $(SOC_DIR)/tech.lef || { echo "check_soc_place: FAIL no OVERLAP layer in the copy"; exit 1; }
	@printf 'module soc_top;\n  %s u_mcf0 ();\n  %s u_mcf1 ();\nendmodule\n' $(DESIGN_NAME) $(DESIGN_NAME) \
	  > $(SOC_DIR)/soc_top.v
	@status=0; for pair in $(SOC_ORIENTATIONS); do \
	  first=$${pair%,*}; second=$${pair#*,}; trial=$(SOC_DIR)/$${first}_$${second}; \
	  echo "== u_mcf0 $$first, u_mcf1 $$second"; \
	  SOC_DIR=$(SOC_DIR) SOC_DEF=$$trial.def SOC_DIE="$(SOC_DIE)" \
	    SOC_MCF0="$(SOC_MCF0_AT) $$first" SOC_MCF1="$(SOC_MCF1_AT) $$second" \
	    $(PNR_RUN) scripts/soc_trial.tcl > $$trial.log 2>&1 || { tail -5 $$trial.log; status=1; continue; }; \
	  python3 scripts/check_soc_place.py --def $$trial.def --lef views/$(DESIGN_NAME).lef \
	    --tech $(SOC_DIR)/tech.lef --log $$trial.log --macro $(DESIGN_NAME) --instances u_mcf0 u_mcf1 \
	    --halo $(SOC_HALO) || status=1; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Scan shift on the routed netlist
# ----------------------------------------------------------------------------

# The kit has models for its RVT cells only. The LVT and SLVT cells are the
# same logic, so their models are renamed copies, made outside the checkout.
$(SCAN_SHIFT_DIR)/cells_R.v: $(wildcard $(KIT_CELLS)/*.v)
	@mkdir -p $(SCAN_SHIFT_DIR)
	@cat $(KIT_CELLS)/asap7sc7p5t_*_RVT_*.v $(KIT_CELLS)/empty.v > $@

$(SCAN_SHIFT_DIR)/cells_%.v: $(SCAN_SHIFT_DIR)/cells_R.v
	@sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< > $@

# Every scan flop of the netlist, spares included, for the test to tell
# chain flops from spare flops
check-scan: $(foreach vt,R L SL,$(SCAN_SHIFT_DIR)/cells_$(vt).v)
	@printf '%s\n' $(foreach vt,R L SL,-v $(SCAN_SHIFT_DIR)/cells_$(vt).v) \
	  models/fakeram7_64x256.sv models/fakeregfile_64x64.sv \
	  $(LAYOUT_NETLIST) scripts/scan_shift_tb.sv > $(SCAN_SHIFT_DIR)/files.f
	@awk '$$1 ~ /^SDF/ && $$3 ~ /^\(/ { name = $$2; sub(/^\\/, "", name); print name }' \
	  $(LAYOUT_NETLIST) > $(SCAN_SHIFT_DIR)/flops.txt && test -s $(SCAN_SHIFT_DIR)/flops.txt \
	  || { echo "scan_shift: FAIL no scan flops read from $(LAYOUT_NETLIST)"; exit 1; }
	@$(call SCAN_SHIFT_RUN,$(SCAN_SHIFT_DIR)/files.f,$(SCAN_CHAINS),$(SCAN_SHIFT_DIR)/flops.txt) \
	  > $(SCAN_SHIFT_DIR)/shift.log 2>&1; \
	  status=$$?; grep -h "^scan_shift:" $(SCAN_SHIFT_DIR)/shift.log || tail -5 $(SCAN_SHIFT_DIR)/shift.log; \
	  [ $$status -eq 0 ] && grep -q "^scan_shift: PASS" $(SCAN_SHIFT_DIR)/shift.log

# ----------------------------------------------------------------------------
# Refine turn-around in the workload run
# ----------------------------------------------------------------------------

TRACE_DIR           = build/tb/trace
TRACE_VCD           = $(TRACE_DIR)/workload.vcd
TRACE_SCOPE         = mcf_tb.dut.u_search.u_trace
TRACE_RUN           = $(filter test=workload$(comma)%,$(BENCH_RUNS))
TRACE_SOURCES       = $(RTL) $(sort $(wildcard models/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv \
                      model/mcf_model.sv tb/mcf_tb.sv tb/trace_search.sv
comma              := ,

# The trace is made again only when a source is newer, so that a planted
# edit of it is read as planted.
$(TRACE_VCD): $(TRACE_SOURCES) tb/trace_search.vlt tests/bench.mk
	@test -n "$(TRACE_RUN)" || { echo "turn_around: FAIL no workload run in BENCH_RUNS"; exit 1; }
	@rm -rf $(TRACE_DIR)
	@mkdir -p $(TRACE_DIR)
	@verilator tb/trace_search.vlt --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal \
	  --top-module mcf_tb --Mdir $(TRACE_DIR) -o bench $(TRACE_SOURCES) > $(TRACE_DIR)/build.log 2>&1 \
	  || { tail -20 $(TRACE_DIR)/build.log; exit 1; }
	@$(TRACE_DIR)/bench +$(subst $(comma), +,$(TRACE_RUN)) +period_ns=$(BENCH_PERIOD_NS) +trace=$@.part \
	  > $(TRACE_DIR)/run.log 2>&1 && [ "$$(grep -v '^- ' $(TRACE_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "turn_around: FAIL workload run ($(TRACE_RUN)), see $(TRACE_DIR)/run.log"; exit 1; }
	@mv $@.part $@

check-turn-around: $(TRACE_VCD)
	@python3 scripts/turn_around.py $(TRACE_VCD) --scope $(TRACE_SCOPE) --limit $(TURN_AROUND_LIMIT)
