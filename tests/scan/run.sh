#!/bin/sh
# Scan shift simulation in Verilator
set -eu

cd "$(dirname "$0")/../.."
build=${SCAN_BUILD:-build/scan}
jobs=${JOBS:-3}

tests/scan/prepare.sh

# Build the testbench
echo "run: building in $build/obj"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j "$jobs" --top-module scan_shift_tb \
    -Mdir "$build/obj" -o scan_shift_tb -f "$build/scan_shift.f" > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "run: FAIL build"
  exit 1
fi
echo "run: built in $(( $(date +%s) - start )) s"

# Run the shift
start=$(date +%s)
"$build/obj/scan_shift_tb" +verilator+rand+reset+2 > "$build/run.log" 2>&1 || true
cat "$build/run.log"
echo "run: ran in $(( $(date +%s) - start )) s"
grep -q '^SCAN PASS' "$build/run.log"
