# ============================================================================
# cycles.mk : cycle figures at the ports from traced runs
# ============================================================================

LANES                ?= 4
PORT_TIMING_DIR       = build/tb/port_timing_lanes$(LANES)
PORT_TIMING_SCOPE     = mcf_tb.dut.u_port_trace
PORT_TIMING_TIMEOUT   = 600
PORT_TIMING_SOURCES   = $(RTL) $(sort $(wildcard models/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv \
                        model/mcf_model.sv tb/mcf_tb.sv tests/trace/trace_ports.sv

# One word a run, its plusargs joined by commas
PORT_TIMING_RUNS     ?= test=workload,seed=2       \
                        test=latency_beyond,seed=8 \
                        test=backpressure,seed=9   \
                        test=reset_traffic,seed=11 \
                        test=stalls,seed=3

.PHONY: port-timing

$(PORT_TIMING_DIR)/bench: $(PORT_TIMING_SOURCES) tests/trace/trace_ports.vlt
	@rm -rf $(PORT_TIMING_DIR)
	@mkdir -p $(PORT_TIMING_DIR)
	@verilator tests/trace/trace_ports.vlt --binary --timing --trace -j 4 --timescale 1ns/1ps -Wno-fatal \
	  +define+MCF_PIXEL_LANES=$(LANES) --top-module mcf_tb --Mdir $(PORT_TIMING_DIR) -o bench \
	  $(PORT_TIMING_SOURCES) > $(PORT_TIMING_DIR)/build.log 2>&1 \
	  || { tail -20 $(PORT_TIMING_DIR)/build.log; echo "port_timing: FAIL build, see $(PORT_TIMING_DIR)/build.log"; exit 1; }

# Every run is traced and read, and any failed run fails the target
port-timing: $(PORT_TIMING_DIR)/bench
	@test -n "$(strip $(PORT_TIMING_RUNS))" || { echo "port_timing: FAIL no run in PORT_TIMING_RUNS"; exit 1; }
	@status=0; \
	for run in $(PORT_TIMING_RUNS); do \
	  name=$$(echo $$run | tr ',=' '__'); \
	  log=$(PORT_TIMING_DIR)/$$name.log; \
	  trace=$(PORT_TIMING_DIR)/$$name.vcd; \
	  rm -f $$trace $$trace.part; \
	  code=0; \
	  timeout $(PORT_TIMING_TIMEOUT) $(PORT_TIMING_DIR)/bench +$$(echo $$run | sed 's/,/ +/g') \
	    +period_ns=$(BENCH_PERIOD_NS) +port_trace=$$trace.part > $$log 2>&1 || code=$$?; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ $$code -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log; then \
	    echo "port_timing: FAIL lanes=$(LANES) $$run, see $$log"; \
	    status=1; \
	    continue; \
	  fi; \
	  mv $$trace.part $$trace; \
	  echo "== lanes=$(LANES) $$run: BENCH PASS $$(grep '^FIGURE\|^cache latency' $$log | tr '\n' ' ')"; \
	  python3 scripts/port_timing.py $$trace --scope $(PORT_TIMING_SCOPE) --lanes $(LANES) \
	    | tee $(PORT_TIMING_DIR)/$$name.txt; \
	  [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# Block interval against the cache latency over long streams
# ----------------------------------------------------------------------------

# One run a latency, from the full-rate figure to 420 cycles beyond it, and
# the statement of the integration notes, section 6, that the runs check
STREAM_DIR      = build/tb/latency_stream_lanes$(LANES)
STREAM_JOBS    ?= 8
STREAM_SOURCES  = $(RTL) $(sort $(wildcard models/*.sv)) tests/unit/ICGx1_ASAP7_75t_R.sv \
                  tests/stream/latency_stream_tb.sv
ifeq ($(LANES),2)
STREAM_FULL     = 1610
STREAM_BLOCKS   = 1000
STREAM_BAND     =
STREAM_SPLIT    = 5
else
STREAM_FULL     = 764
STREAM_BLOCKS   = 2000
STREAM_BAND     = 769:786
STREAM_SPLIT    = 4
endif
STREAM_FIRST    = $(shell echo $$(($(STREAM_FULL) - 4)))
STREAM_LAST     = $(shell echo $$(($(STREAM_FULL) + 420)))

.PHONY: latency-stream

$(STREAM_DIR)/bench: $(STREAM_SOURCES)
	@rm -rf $(STREAM_DIR)
	@mkdir -p $(STREAM_DIR)
	@verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
	  +define+MCF_PIXEL_LANES=$(LANES) --top-module latency_stream_tb --Mdir $(STREAM_DIR) -o bench \
	  $(STREAM_SOURCES) > $(STREAM_DIR)/build.log 2>&1 \
	  || { tail -20 $(STREAM_DIR)/build.log; echo "latency_stream: FAIL build, see $(STREAM_DIR)/build.log"; exit 1; }

latency-stream: $(STREAM_DIR)/bench
	@rm -rf $(STREAM_DIR)/runs && mkdir -p $(STREAM_DIR)/runs
	@seq $(STREAM_FIRST) $(STREAM_LAST) | xargs -P $(STREAM_JOBS) -I{} sh -c \
	  'timeout 600 $(STREAM_DIR)/bench +latency={} +blocks=$(STREAM_BLOCKS) +period_ns=$(BENCH_PERIOD_NS) \
	     > $(STREAM_DIR)/runs/run_{}.log 2>&1 || echo "latency_stream: run {} exited $$?"'
	@python3 scripts/latency_stream.py $(STREAM_DIR)/runs --lanes $(LANES) --full-rate $(STREAM_FULL) \
	  --first $(STREAM_FIRST) --last $(STREAM_LAST) --band "$(STREAM_BAND)" --band-excess 3 \
	  --split $(STREAM_SPLIT) --single-from 23 --table $(STREAM_DIR)/table.csv
