#!/bin/sh
# Top-level bench with the internal design rules bound into the RTL
set -u

cd "$(dirname "$0")/../.."

# Bench entries of design.json and the scan shift run, unless given as arguments
if [ "$#" -eq 0 ]; then
  entries=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "${DESIGN_JSON:-design.json}")
  IFS='
'
  # shellcheck disable=SC2086
  set -- $entries "+test=shift +seed=12"
  unset IFS
fi

echo "rules: top-level bench entries with tests/rules/dpda_rules.sv bound"
if ! EXTRA_SOURCES="tests/rules/dpda_rules.sv ${RULES_EXTRA:-}" BUILD_DIR=${BUILD_DIR:-build/tb/rules} tests/run_bench.sh "$@"; then
  echo "rules: FAIL"
  exit 1
fi
echo "rules: PASS"
