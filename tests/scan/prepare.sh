#!/bin/sh
# Scan shift inputs
set -eu

cd "$(dirname "$0")/../.."
build=${SCAN_BUILD:-build/scan}
netlist=${SCAN_NETLIST:-}
if [ -z "$netlist" ]; then
  for candidate in build/dpda_fix/6_final.v build/dpda/6_final.v; do
    if [ -f "$candidate" ]; then
      netlist=$candidate
      break
    fi
  done
fi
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

# Generate the cell models
if [ ! -s "$build/cells.v" ]; then
  tests/scan/cell_models.sh "$build/cells.v"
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
