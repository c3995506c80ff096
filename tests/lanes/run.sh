#!/bin/sh
# Build and run the update at 3, 7 and 10 lanes
set -u

cd "$(dirname "$0")/../.."
build=build/tb/lanes
jobs=${JOBS:-3}
failed=0

for lanes in 3 7 10; do
  echo "building at $lanes lanes"
  mkdir -p "$build/$lanes"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -j "$jobs" --top-module dpda_lanes_tb -GLANES="$lanes" -Mdir "$build/$lanes/obj" -o dpda_lanes_tb \
      tests/models/*.v rtl/*.sv \
      tb/dpda_tb_link.sv tb/dpda_tb_stream.sv tb/dpda_tb_host.sv tests/lanes/dpda_lanes_tb.sv \
      > "$build/$lanes/build.log" 2>&1; then
    tail -20 "$build/$lanes/build.log"
    echo "build at $lanes lanes failed"
    failed=1
    continue
  fi

  start=$(date +%s)
  "$build/$lanes/obj/dpda_lanes_tb" > "$build/$lanes/run.log" 2>&1
  grep -E '^LANES|CHECK FAIL' "$build/$lanes/run.log" | head -20
  echo "ran in $(( $(date +%s) - start )) s"
  if ! grep -q '^LANES PASS' "$build/$lanes/run.log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "lane-count simulation failed"
  exit 1
fi
echo "lane-count simulation passed"
