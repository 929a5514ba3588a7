# ============================================================================
# bench.mk : runs of the top-level testbench
# ============================================================================

# One word a run, its plusargs joined by commas
BENCH_RUNS := test=directed,seed=1        \
              test=workload,seed=2        \
              test=stalls,seed=3          \
              test=configuration,seed=4   \
              test=errors,seed=5          \
              test=ties,seed=6            \
              test=latency_covered,seed=7 \
              test=latency_beyond,seed=8  \
              test=backpressure,seed=9    \
              test=reset_sweep,seed=10    \
              test=reset_traffic,seed=11  \
              test=mixed,seed=12

# Runs that start from a random state, the last with the power-up reset
# at its minimum length
BENCH_RANDOM_RUNS := test=reset_traffic,seed=11                  \
                     test=reset_sweep,seed=10                    \
                     test=reset_traffic,seed=11,power_up_edges=8

.PHONY: bench bench-lanes2

bench:
	@tests/bench.sh 4 $(BENCH_RUNS)

bench-lanes2:
	@tests/bench.sh 2 $(BENCH_RUNS)
