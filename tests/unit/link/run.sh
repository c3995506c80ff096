#!/bin/sh
# Link and control unit tests
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/link}
seeds=${SEEDS:-"1 2 3 4"}
jobs=${JOBS:-2}

cd "$root"
mkdir -p "$build"
failed=""

for bench in tb_link tb_control; do
  # Build the bench
  echo "link: building $bench"
  if ! verilator --binary --timing -j "$jobs" -Wno-fatal --timescale 1ps/10fs --top-module "$bench" \
      -f "tests/unit/link/$bench.f" -Mdir "$build/$bench" -o "$bench" > "$build/$bench.build.log" 2>&1; then
    echo "link: $bench build failed, see $build/$bench.build.log"
    failed="$failed $bench"
    continue
  fi

  # Run it from random start states
  for seed in $seeds; do
    log="$build/$bench.seed$seed.log"
    "$build/$bench/$bench" "+verilator+seed+$seed" "+verilator+rand+reset+2" > "$log" 2>&1 || true
    grep -E '^FIGURE|passed' "$log" || true
    if grep -q '^BENCH PASS' "$log"; then
      echo "link: $bench seed $seed passed"
    else
      echo "link: $bench seed $seed FAILED, see $log"
      failed="$failed $bench/$seed"
    fi
  done
done

if [ -n "$failed" ]; then
  echo "link: FAIL at$failed"
  exit 1
fi
echo "link: PASS"
