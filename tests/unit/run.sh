#!/bin/sh
# ============================================================================
# run.sh : build and run one unit bench at both lane counts
# ============================================================================

set -eu

module=${1:?usage: run.sh MODULE}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}/unit

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Every bench sees the whole RTL, the macro models and a behavioural clock
# gate cell, and elaborates only what its own top instantiates.
bench=tests/unit/${module}_tb.sv
[ -f "$root/$bench" ] || { echo "run.sh: no unit bench $bench" >&2; exit 2; }

sources="rtl/mcf_pkg.sv"
for file in "$root"/rtl/*.sv "$root"/models/*.sv; do
  case $file in
    */mcf_pkg.sv) ;;
    *)            sources="$sources ${file#$root/}" ;;
  esac
done
sources="$sources tests/unit/ICGx1_ASAP7_75t_R.sv $bench"

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

cd "$root"
status=0

# The package names a field 'reference', which is also a C++ word. Verilator
# renames it, so that warning is turned off and every other one stops the build.

for lanes in 4 2; do
  work=$build/${module}_lanes$lanes
  rm -rf "$work"
  mkdir -p "$work"

  verilator --binary --timing --assert -j 4 --timescale 1ns/1ps -Wno-SYMRSVDWORD \
    +define+MCF_PIXEL_LANES=$lanes \
    --top-module ${module}_tb --Mdir "$work" -o bench \
    $sources > "$work/build.log" 2>&1 || {
      echo "FAIL $module lanes=$lanes: build, see $work/build.log"
      status=1
      continue
    }

  code=0
  timeout 10 "$work/bench" > "$work/run.log" 2>&1 || code=$?

  # The simulator's own report lines start with a dash
  last=$(grep -v '^- ' "$work/run.log" | tail -n 1)
  if [ $code -eq 0 ] && [ "$last" = "UNIT PASS" ]; then
    echo "PASS $module lanes=$lanes"
  else
    echo "FAIL $module lanes=$lanes, see $work/run.log"
    tail -n 5 "$work/run.log"
    status=1
  fi
done

exit $status
