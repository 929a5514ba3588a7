# ============================================================================
# sim.mk : top-level testbench runs in Poppy
# ============================================================================

BENCH_POPPY_DIR     := build/tb/poppy
BENCH_POPPY_FILES   := $(BENCH_POPPY_DIR)/files.f
BENCH_PERIOD_NS     := 0.678

# A planted fault runs on a changed copy of the RTL folder
BENCH_RTL           ?= rtl
BENCH_RANDOM_STARTS ?= 1 2 3

.PHONY: bench-poppy bench-poppy-random $(BENCH_POPPY_FILES)

$(BENCH_POPPY_FILES):
	@mkdir -p $(BENCH_POPPY_DIR)
	@{ echo $(BENCH_RTL)/mcf_pkg.sv; \
	   ls $(BENCH_RTL)/*.sv models/*.sv | grep -v mcf_pkg.sv; \
	   echo tests/unit/ICGx1_ASAP7_75t_R.sv; \
	   echo model/mcf_model.sv; \
	   echo tb/mcf_tb.sv; } > $@

# A run passes on exit 0 with BENCH PASS as its last line of its own.
# $(1) is the run, $(2) the log, $(3) any further options.
define bench_poppy_run
	log=$(2); \
	plusargs="+$$(echo $(1) | sed 's/,/ +/g') +period_ns=$(BENCH_PERIOD_NS)"; \
	code=0; \
	timeout 120 $(SIM) sim -f $(BENCH_POPPY_FILES) --top mcf_tb --seed 1 $(3) $$plusargs \
	  > $$log 2>&1 || code=$$?; \
	last=$$(grep -v '^poppy\|warning:' $$log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then \
	  echo "PASS $(1)"; \
	else \
	  echo "FAIL $(1), see $$log"; \
	  grep '^ERROR' $$log | head -n 5; \
	  status=1; \
	fi
endef

# Four states: no control output may be unknown once reset has acted
bench-poppy: $(BENCH_POPPY_FILES)
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  $(call bench_poppy_run,$$run,$(BENCH_POPPY_DIR)/$$run.log,); \
	done; \
	exit $$status

# Two states from a random start of every register in the design
bench-poppy-random: $(BENCH_POPPY_FILES)
	@status=0; \
	for start in $(BENCH_RANDOM_STARTS); do \
	  for run in $(BENCH_RANDOM_RUNS); do \
	    $(call bench_poppy_run,$$run,$(BENCH_POPPY_DIR)/random$$start.$$run.log, \
	      --two-state=random:$$start --two-state-module bluebottle_mcf); \
	  done; \
	done; \
	exit $$status
