#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

netlist=$(realpath "$1")
work_dir=$2
project_dir=$(pwd)
lib_dir=$PLATFORM_DIR/lib/NLDM

# Work in the real folder, because the checker refuses a path through a link
# and inputs that lie in its own folder.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/job.yaml" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in"
echo "eqcheck: $netlist against the RTL of $DESIGN_TOP (LANES=$LANES) in $work_dir"

# List the libraries, macros last
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib"
         "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
         "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
         "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
done
for macro in fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64; do
  libs+=("$lib_dir/$macro.lib")
done
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Drop the scan outputs, which only the stitched netlist drives
has_scan_out=0
if grep -qE '^\s*output\s.*\bscan_out\b' "$netlist"; then
  has_scan_out=1
fi
remove_args=()
if [ "$has_scan_out" = 1 ]; then
  remove_args=(--remove-port scan_out)
fi

# Write the reference
echo "eqcheck: writing the reference"
rtl_files=()
for file in $RTL_FILES; do
  rtl_files+=("$project_dir/$file")
done
gatesyn ref --top "$DESIGN_TOP" "${lib_args[@]}" -G "LANES=$LANES" \
  "${remove_args[@]}" --findings "$work_dir/in/ref.findings" \
  -o "$work_dir/in/ref.v" "${rtl_files[@]}"

# Copy the netlist without its scan outputs
if [ "$has_scan_out" = 1 ]; then
  perl -0pe 's/^(module\s+\S+\s*\([^;]*?)(,\s*scan_out\b|\bscan_out\s*,)/$1/m; s/^(\s*)output(\s[^;]*\bscan_out;)/$1wire$2/m' \
    "$netlist" > "$work_dir/in/net.v"
else
  cp "$netlist" "$work_dir/in/net.v"
fi

# Take the synthesis stages as hints
hints=""
if [ -n "${SYNTH_STAGES:-}" ] && [ -d "$SYNTH_STAGES" ]; then
  cp -r "$SYNTH_STAGES" "$work_dir/in/stages"
  hints="hints: ['in/stages']"
fi

# Prove with the reference's x free
# The netlist must then agree whatever value an x of the reference holds, which
# is the stronger check; the findings are kept for the log.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work_dir/in/ref.findings"; then
  echo "eqcheck: the reference holds x or case findings, proved with x free:"
  grep -E '^(x|undriven|full_case|parallel_case)\b' "$work_dir/in/ref.findings"
fi

# Write the job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$EQUIVALENCE_CLOCKS]
reset: {$EQUIVALENCE_RESET}
reset_cycles: 4
constants: {scan_en: 0}
control_rule: off
threads: $NUM_CORES
budget_wall_s: $EQUIVALENCE_WALL
report_json: report.json
log_file: eqcheck.log
$hints
EOF

# Run the check, which passes only with exit 0
echo "eqcheck: running, at most $EQUIVALENCE_WALL s"
cd "$work_dir"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "eqcheck: PASS, $netlist equals the RTL" ;;
  1) echo "eqcheck: FAIL, not equivalent (see $work_dir/report.json)" ;;
  2) echo "eqcheck: FAIL, no answer within the budget" ;;
  *) echo "eqcheck: FAIL, exit $status (see $work_dir/eqcheck.log)" ;;
esac
exit $status
