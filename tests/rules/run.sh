#!/bin/sh
# Top-level bench with the internal design rules bound into the RTL
set -u

cd "$(dirname "$0")/../.."

echo "rules: top-level bench entries with tests/rules/dpda_rules.sv bound"
if ! EXTRA_SOURCES=tests/rules/dpda_rules.sv BUILD_DIR=${BUILD_DIR:-build/tb/rules} tests/run_bench.sh "$@"; then
  echo "rules: FAIL"
  exit 1
fi
echo "rules: PASS"
