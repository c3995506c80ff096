#!/bin/sh
# Build the top-level testbench and run every bench entry
set -u

cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tb}
params=${PARAMS_FILE:-}
build=${BUILD_DIR:-build/tb/bench}
period_ns=0.7407
jobs=${JOBS:-3}
extra_sources=${EXTRA_SOURCES:-}

# Bench entries, as listed in design.json, unless given as arguments
[ "$#" -gt 0 ] || set -- "+test=workload" "+test=resets +seed=1" "+test=errors +seed=2" "+test=random +seed=3" "+test=rounding +seed=4" "+test=pairing +seed=5"

# Build with the project's memory and clock-gate models
mkdir -p "$build"
echo "building the bench on $rtl and $tb in $build"
start=$(date +%s)
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j "$jobs" --top-module dpda_tb -Mdir "$build/obj" -o dpda_tb \
    tests/models/*.v $params "$rtl"/*.sv \
    "$tb"/dpda_tb_link.sv "$tb"/dpda_tb_stream.sv "$tb"/dpda_tb_host.sv "$tb"/dpda_tb.sv \
    $(ls "$tb"/dpda_tb_*.sv | grep -v -E '/dpda_tb_(link|stream|host)\.sv$') $extra_sources \
    > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# Run each entry and keep its log
failed=0
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/dpda_tb" $entry "+period_ns=$period_ns" > "$log" 2>&1
  wall=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  printf '%-28s %6.1f s  %s\n' "$name" "$wall" "$last"
  grep -E '^FIGURE|CHECK FAIL|RULE FAIL' "$log" | head -20
  if [ "$last" != "BENCH PASS" ] || grep -qE 'BENCH FAIL|RULE FAIL' "$log"; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "bench failed"
  exit 1
fi
echo "bench passed"
