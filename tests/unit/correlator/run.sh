#!/bin/sh
# Correlator unit test at several lane counts
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/corr}
lane_counts=${LANE_COUNTS:-"3 7 8 10"}
seed=${SEED:-1}
jobs=${JOBS:-2}

sources="rtl/dpda_correlator.sv rtl/dpda_lane.sv rtl/dpda_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_L.v tests/unit/correlator/correlator_tb.sv"

cd "$root"
mkdir -p "$build"
failed=""

for lanes in $lane_counts; do
  # Build one bench a lane count
  echo "correlator: building LANES=$lanes"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --top-module correlator_tb \
      -GLANES="$lanes" -Mdir "$build/lanes$lanes" $sources > "$build/build$lanes.log" 2>&1; then
    echo "correlator: LANES=$lanes build failed, see $build/build$lanes.log"
    failed="$failed $lanes"
    continue
  fi

  # Run it and keep the log
  echo "correlator: running LANES=$lanes, seed $seed"
  "$build/lanes$lanes/Vcorrelator_tb" "+seed=$seed" > "$build/run$lanes.log" 2>&1 || true
  grep -E '^(run|correlator_tb)|%Error' "$build/run$lanes.log" || true
  if grep -q '^BENCH PASS' "$build/run$lanes.log"; then
    echo "correlator: LANES=$lanes passed"
  else
    echo "correlator: LANES=$lanes FAILED"
    failed="$failed $lanes"
  fi
done

if [ -n "$failed" ]; then
  echo "correlator: FAIL at LANES$failed"
  exit 1
fi
echo "correlator: PASS at LANES $lane_counts"
