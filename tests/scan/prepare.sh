#!/bin/sh
# Scan shift inputs
set -eu

cd "$(dirname "$0")/../.."
build=${SCAN_BUILD:-build/scan}
# The routed netlist of the flow's results folder, unless SCAN_NETLIST names one
netlist=${SCAN_NETLIST:-${RESULTS_DIR:-build/dpda}/6_final.v}
chains=${SCAN_CHAINS:-$(dirname "${netlist:-.}")/scan_chains.txt}
mkdir -p "$build"

# Check the inputs
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "prepare: FAIL missing input '$file'"
    exit 1
  fi
done
echo "prepare: netlist $netlist, chains $chains"

# Generate the cell models, again whenever their generator or model changes
stamp=$(cat tests/scan/cell_models.sh tests/models/ICGx1_ASAP7_75t_L.v | sha256sum | cut -d' ' -f1)
if [ ! -s "$build/cells.v" ] || [ "$(cat "$build/cells.stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$build/cells.stamp"
  tests/scan/cell_models.sh "$build/cells.v"
  echo "$stamp" > "$build/cells.stamp"
fi

# Trace the chains and write the simulation netlist
# SCAN_SWAP names two scan flops whose SI pins are exchanged, to see the check fail.
set --
if [ -n "${SCAN_SWAP:-}" ]; then
  set -- --swap-si $SCAN_SWAP
fi
python3 tests/scan/prepare_netlist.py --netlist "$netlist" --chains "$chains" \
  --out-netlist "$build/dpda_netlist.v" --out-expect "$build/scan_expect.svh" "$@"

# Write the file list
{
  echo "+incdir+$build"
  echo "$build/cells.v"
  ls tests/models/*.v
  echo "$build/dpda_netlist.v"
  echo "tests/scan/scan_shift_tb.sv"
} > "$build/scan_shift.f"
echo "prepare: wrote $build/scan_shift.f"
