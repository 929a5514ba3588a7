# ============================================================================
# repair.mk : setup-repair buffers by stage, tree, unit and cause
# ============================================================================

REPAIR_DIR          = $(FLOW)/repair
REPAIR_STAGE       ?= 6_final
REPAIR_POWER_CORNER = typical
ACTIVITY_DIR        = build/tb/activity
ACTIVITY_VCD        = $(ACTIVITY_DIR)/workload.vcd
ACTIVITY_SOURCES    = $(filter-out tb/trace_search.sv,$(TRACE_SOURCES)) tests/trace/activity_dump.sv

.PHONY: repair-breakdown

# ----------------------------------------------------------------------------
# Register activity of the workload run
# ----------------------------------------------------------------------------

# The RTL run of the workload gives every register's toggle rate. Their names
# survive synthesis, so the router propagates them through the netlist.
$(ACTIVITY_VCD): $(ACTIVITY_SOURCES) tests/trace/activity_dump.vlt tests/bench.mk
	@test -n "$(TRACE_RUN)" || { echo "repair_breakdown: FAIL no workload run in BENCH_RUNS"; exit 1; }
	@rm -rf $(ACTIVITY_DIR)
	@mkdir -p $(ACTIVITY_DIR)
	@verilator tests/trace/activity_dump.vlt --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal \
	  --top-module mcf_tb --Mdir $(ACTIVITY_DIR) -o bench $(ACTIVITY_SOURCES) > $(ACTIVITY_DIR)/build.log 2>&1 \
	  || { tail -20 $(ACTIVITY_DIR)/build.log; exit 1; }
	@$(ACTIVITY_DIR)/bench +$(subst $(comma), +,$(TRACE_RUN)) +period_ns=$(BENCH_PERIOD_NS) +activity=$@.part \
	  > $(ACTIVITY_DIR)/run.log 2>&1 && [ "$$(grep -v '^- ' $(ACTIVITY_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "repair_breakdown: FAIL workload run ($(TRACE_RUN)), see $(ACTIVITY_DIR)/run.log"; exit 1; }
	@mv $@.part $@

# Register names are those of synthesis, which every stage keeps.
$(REPAIR_DIR)/workload.activity: $(ACTIVITY_VCD) scripts/register_activity.py
	@mkdir -p $(REPAIR_DIR)
	@python3 scripts/register_activity.py $(ACTIVITY_VCD) --netlist $(FLOW)/synth/synth.v --output $@

# ----------------------------------------------------------------------------
# Breakdown
# ----------------------------------------------------------------------------

# The layout is read as it stands and never rebuilt, so that a planted fault
# in a stage's DEF is read as planted.
repair-breakdown: $(REPAIR_DIR)/workload.activity
	@mkdir -p $(LOGS)
	@CORNERS="slow typical" REPAIR_STAGE=$(REPAIR_STAGE) REPAIR_OUT=$(REPAIR_DIR) \
	  REPAIR_ACTIVITY=$(REPAIR_DIR)/workload.activity REPAIR_POWER_CORNER=$(REPAIR_POWER_CORNER) \
	  $(PNR_RUN) scripts/repair_breakdown.tcl > $(LOGS)/repair_breakdown.log 2>&1; \
	  status=$$?; grep -h "^repair_breakdown:" $(LOGS)/repair_breakdown.log; \
	  [ $$status -eq 0 ] && [ -s $(REPAIR_DIR)/repair_breakdown.txt ] \
	  || { tail -5 $(LOGS)/repair_breakdown.log; echo "repair_breakdown: FAIL"; exit 1; }
