#!/bin/sh
# Top-level bench with the internal design rules, in the four-state simulator
set -u

cd "$(dirname "$0")/.."
rtl=${RTL_DIR:-rtl}
tb=${TB_DIR:-tb}
params=${PARAMS_FILE:-}
design=${DESIGN_JSON:-design.json}
build=${BUILD_DIR:-build/tb/rules_poppy}
threads=${THREADS:-2}
period_ns=0.7407

# Bench entries of the design file and the scan shift run, unless given as arguments
if [ "$#" -eq 0 ]; then
  entries=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] + ["+test=shift +seed=12"]))' "$design")
else
  entries=$(printf '%s\n' "$@")
fi

# List the sources, with the rules bound into the RTL
# The lane-count package, when given, goes ahead of the RTL in place of the copy's own.
mkdir -p "$build"
ls tests/models/*.v > "$build/sources.f"
if [ -n "$params" ]; then
  echo "$params" >> "$build/sources.f"
  ls "$rtl"/*.sv | grep -v '/dpda_params\.sv$' >> "$build/sources.f"
else
  ls "$rtl"/*.sv >> "$build/sources.f"
fi
printf '%s\n' "$tb"/dpda_tb_link.sv "$tb"/dpda_tb_stream.sv "$tb"/dpda_tb_host.sv "$tb"/dpda_tb.sv >> "$build/sources.f"
ls "$tb"/dpda_tb_*.sv | grep -v -E '/dpda_tb_(link|stream|host)\.sv$' >> "$build/sources.f"
printf '%s\n' tests/rules/dpda_rules.sv ${RULES_EXTRA:-} >> "$build/sources.f"

# Run each entry and keep its log
rm -f "$build/failed"
echo "$entries" | while read -r entry; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  seed=$(echo "$entry" | sed -n 's/.*+seed=\([0-9]*\).*/\1/p')
  log="$build/$name.log"
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "$build/sources.f" --top dpda_tb --timescale 1ns/1ps --seed "${seed:-1}" \
    --threads "$threads" $entry "+period_ns=$period_ns" > "$log" 2>&1 || status=$?
  last=$(grep -E 'BENCH (PASS|FAIL)' "$log" | tail -1)
  printf '%-28s exit %s  %s\n' "$name" "$status" "$last"
  grep -E 'RULE FAIL|CHECK FAIL' "$log" | head -5
  if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'RULE FAIL' "$log"; then
    echo "$name" >> "$build/failed"
  fi
done

if [ -s "$build/failed" ]; then
  echo "rules in the four-state simulator: FAIL ($(tr '\n' ' ' < "$build/failed"))"
  exit 1
fi
echo "rules in the four-state simulator: PASS"
