# ============================================================================
# power.mk : power breakdown and SRAM enable duty
# ============================================================================

POWER_RUN_DIR      ?= build/signoff/power$(GRADE_SUFFIX)
POWER_DIR          ?= build/power/run$(GRADE_SUFFIX)
POWER_NETLIST      ?= $(LAYOUT)/6_final.v
POWER_OUT          ?= build/power
POWER_TOLERANCE     = 0.1

SRAM_TRACE_DIR      = build/tb/sram_trace
SRAM_TRACE          = $(SRAM_TRACE_DIR)/workload.vcd
SRAM_TRACE_RUN      = $(filter test=workload$(power_comma)%,$(BENCH_RUNS))
SRAM_TRACE_SOURCES  = $(RTL) $(sort $(wildcard models/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv \
                      model/mcf_model.sv tb/mcf_tb.sv tests/trace/trace_sram.sv tests/trace/trace_sram_enable.sv
SRAM_BLOCKS         = 48
SRAM_BLOCK_CYCLES   = 64
power_comma        := ,

.PHONY: power-breakdown signoff-power power-files sram-duty sram-clock-activity register-load

# ----------------------------------------------------------------------------
# Breakdown of sign-off's power figure
# ----------------------------------------------------------------------------

# The folder is read as it stands, so a planted fault in its table is
# judged as planted.
power-breakdown:
	@mkdir -p $(POWER_OUT)
	@python3 scripts/power_breakdown.py $(POWER_DIR) --netlist $(POWER_NETLIST) \
	  --limits $(SIGNOFF_LIMITS) --tolerance $(POWER_TOLERANCE) \
	  --csv $(POWER_OUT)/power_breakdown$(GRADE_SUFFIX).csv

# Each SRAM clock pin against its enable in the power check's activity
sram-clock-activity:
	@python3 scripts/sram_clock_activity.py $(POWER_DIR)/activity/activity.tcl

# Sign-off's power check alone. The files that the breakdown reads are copied
# out of its folder, because sign-off leaves its own folders out of the
# project copies in which it plants faults.
signoff-power:
	signoff run $(SIGNOFF_CONFIG) --only power --out $(POWER_RUN_DIR)
	@$(MAKE) --no-print-directory power-files

power-files:
	@rm -rf $(POWER_DIR)
	@mkdir -p $(POWER_DIR)/power $(POWER_DIR)/activity
	@cp $(POWER_RUN_DIR)/report.json $(POWER_DIR)/
	@cp $(POWER_RUN_DIR)/power/instances.tsv $(POWER_DIR)/power/
	@cp $(POWER_RUN_DIR)/activity/activity.tcl $(POWER_DIR)/activity/

# ----------------------------------------------------------------------------
# SRAM enable duty in the workload run
# ----------------------------------------------------------------------------

$(SRAM_TRACE): $(SRAM_TRACE_SOURCES) tests/trace/trace_sram.vlt tests/bench.mk
	@test -n "$(SRAM_TRACE_RUN)" || { echo "sram_duty: FAIL no workload run in BENCH_RUNS"; exit 1; }
	@rm -rf $(SRAM_TRACE_DIR)
	@mkdir -p $(SRAM_TRACE_DIR)
	@verilator tests/trace/trace_sram.vlt --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal \
	  --top-module mcf_tb --Mdir $(SRAM_TRACE_DIR) -o bench $(SRAM_TRACE_SOURCES) > $(SRAM_TRACE_DIR)/build.log 2>&1 \
	  || { tail -20 $(SRAM_TRACE_DIR)/build.log; echo "sram_duty: FAIL build, see $(SRAM_TRACE_DIR)/build.log"; exit 1; }
	@$(SRAM_TRACE_DIR)/bench +$(subst $(power_comma), +,$(SRAM_TRACE_RUN)) +period_ns=$(BENCH_PERIOD_NS) \
	  +sram_trace=$@.part > $(SRAM_TRACE_DIR)/run.log 2>&1 \
	  && [ "$$(grep -v '^- ' $(SRAM_TRACE_DIR)/run.log | tail -n 1)" = "BENCH PASS" ] \
	  || { echo "sram_duty: FAIL workload run ($(SRAM_TRACE_RUN)), see $(SRAM_TRACE_DIR)/run.log"; exit 1; }
	@mv $@.part $@

sram-duty: $(SRAM_TRACE)
	@mkdir -p $(POWER_OUT)
	@python3 scripts/sram_duty.py $(SRAM_TRACE) --blocks $(SRAM_BLOCKS) --block-cycles $(SRAM_BLOCK_CYCLES) \
	  --csv $(POWER_OUT)/sram_duty.csv

# ----------------------------------------------------------------------------
# Load share of register groups in the workload run
# ----------------------------------------------------------------------------

LOAD_TRACE_DIR      = build/tb/register_load
LOAD_TRACE_SOURCES  = $(RTL) $(sort $(wildcard models/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv \
                      model/mcf_model.sv tb/mcf_tb.sv tests/trace/trace_register_load.sv
LOAD_GROUPS         = $(shell grep -c '^bind ' tests/trace/trace_register_load.sv)

# Every group prints one line at the end of a passing run
register-load: $(LOAD_TRACE_SOURCES)
	@test -n "$(SRAM_TRACE_RUN)" || { echo "register_load: FAIL no workload run in BENCH_RUNS"; exit 1; }
	@rm -rf $(LOAD_TRACE_DIR)
	@mkdir -p $(LOAD_TRACE_DIR)
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal --top-module mcf_tb \
	  --Mdir $(LOAD_TRACE_DIR) -o bench $(LOAD_TRACE_SOURCES) > $(LOAD_TRACE_DIR)/build.log 2>&1 \
	  || { echo "register_load: FAIL build, see $(LOAD_TRACE_DIR)/build.log"; exit 1; }
	@$(LOAD_TRACE_DIR)/bench +$(subst $(power_comma), +,$(SRAM_TRACE_RUN)) +period_ns=$(BENCH_PERIOD_NS) \
	  > $(LOAD_TRACE_DIR)/run.log 2>&1 \
	  && grep -q "^BENCH PASS" $(LOAD_TRACE_DIR)/run.log \
	  || { echo "register_load: FAIL workload run ($(SRAM_TRACE_RUN)), see $(LOAD_TRACE_DIR)/run.log"; exit 1; }
	@awk -v groups=$(LOAD_GROUPS) '/^register_load / { split($$3, f, "="); split($$4, l, "="); split($$5, e, "="); \
	  printf "%-44s %5d flops %5d of %5d edges %5.1f%%\n", $$2, f[2], l[2], e[2], 100 * l[2] / e[2]; lines++ } \
	  END { if (lines != groups) { printf "register_load: FAIL %d groups reported, %d expected\n", lines, groups; exit 1 } }' \
	  $(LOAD_TRACE_DIR)/run.log
