#!/bin/sh
# ============================================================================
# bench.sh : build and run the top-level testbench
# ============================================================================

set -eu

lanes=${1:?usage: bench.sh LANES RUN...}
shift
root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build}/tb/verilator_lanes$lanes
period_ns=0.678

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

sources="rtl/mcf_pkg.sv"
for file in "$root"/rtl/*.sv "$root"/models/*.sv; do
  case $file in
    */mcf_pkg.sv) ;;
    *)            sources="$sources ${file#$root/}" ;;
  esac
done
sources="$sources tests/unit/ICGx1_ASAP7_75t_R.sv model/mcf_model.sv tb/mcf_tb.sv"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

cd "$root"
rm -rf "$work"
mkdir -p "$work"

# The sign-off build has no lint options, so warnings are shown but stop nothing
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal \
  +define+MCF_PIXEL_LANES=$lanes \
  --top-module mcf_tb --Mdir "$work" -o bench \
  $sources > "$work/build.log" 2>&1 || {
    echo "FAIL lanes=$lanes: build, see $work/build.log"
    exit 1
  }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

status=0
start=$(date +%s.%N)

for run in "$@"; do
  plusargs="+$(echo "$run" | sed 's/,/ +/g') +period_ns=$period_ns"
  log=$work/$(echo "$run" | tr ',=' '__').log
  code=0
  timeout 60 "$work/bench" $plusargs > "$log" 2>&1 || code=$?

  # The simulator's own report lines start with a dash
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS lanes=$lanes $run $(grep '^FIGURE\|^cache latency' "$log" | tr '\n' ' ')"
  else
    echo "FAIL lanes=$lanes $run, see $log"
    grep '^ERROR' "$log" | head -n 5
    status=1
  fi
done

end=$(date +%s.%N)
echo "lanes=$lanes: $# runs in $(echo "$end - $start" | bc) s"
exit $status
