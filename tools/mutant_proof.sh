#!/usr/bin/env bash
# Equivalence of a mutated module with the RTL
set -euo pipefail

if [ "$#" -lt 3 ]; then
  echo "usage: tools/mutant_proof.sh PATCH TOP WORK_DIR [PARAMETER=VALUE ...]" >&2
  exit 4
fi
patch_file=$(realpath "$1")
top=$2
work_dir=$3
shift 3
project_dir=$(pwd)
lib_dir=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}/lib/NLDM
wall=${PROOF_WALL:-1800}
threads=${PROOF_THREADS:-3}
clocks=${PROOF_CLOCKS:-"'clk'"}
resets=${PROOF_RESET:-"reset: 1"}

# Work in the real folder, because the checker refuses a path through a link
# and inputs that lie in its own folder.
mkdir -p "$work_dir"
work_dir=$(realpath "$work_dir")
rm -rf "$work_dir/in" "$work_dir/copy" "$work_dir/job.yaml" "$work_dir/report.json" "$work_dir/eqcheck.log"
mkdir -p "$work_dir/in" "$work_dir/copy"
echo "proof: $(basename "$patch_file") on $top in $work_dir"

# Apply the mutant to a copy of the RTL
cp -r "$project_dir/rtl" "$work_dir/copy/rtl"
patch -s -p1 -d "$work_dir/copy" < "$patch_file"
rtl_files=$(python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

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
parameter_args=()
for parameter in "$@"; do
  parameter_args+=(-G "$parameter")
done

# Write the reference from the unchanged RTL
echo "proof: writing the reference of $top $*"
gatesyn ref --top "$top" "${lib_args[@]}" "${parameter_args[@]}" \
  --findings "$work_dir/in/ref.findings" -o "$work_dir/in/ref.v" $rtl_files \
  > "$work_dir/ref.log" 2>&1

# Build the mutated module from the copy
echo "proof: building the mutated $top"
(cd "$work_dir/copy" && gatesyn --top "$top" "${lib_args[@]}" "${parameter_args[@]}" \
  --threads "$threads" --same-polarity -o "$work_dir/in/mutant.v" $rtl_files) \
  > "$work_dir/mutant.log" 2>&1

# Write the job
# Both designs start from the same reset, and only the outputs are compared
# after it, so registers are free to differ.
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work_dir/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/mutant.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: reset
golden_x: free
coarse_cells: true
clock: [$clocks]
reset: {$resets}
reset_cycles: 4
threads: $threads
budget_wall_s: $wall
report_json: report.json
log_file: eqcheck.log
EOF

# Run the check, which passes only with exit 0
echo "proof: running, at most $wall s"
cd "$work_dir"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E '\] (Verdict|diagnosis)' eqcheck.out | sed 's/^.*\] //' || true
case $status in
  0) echo "proof: PASS, the mutant equals the RTL" ;;
  1) echo "proof: FAIL, the mutant differs from the RTL (see $work_dir/report.json)" ;;
  2) echo "proof: FAIL, no answer within the budget" ;;
  *) echo "proof: FAIL, exit $status (see $work_dir/eqcheck.out)" ;;
esac
exit $status
