#!/bin/bash
# Equivalence of a layout netlist with the RTL
# Usage: EQUIVALENCE_DESIGN=TOP EQUIVALENCE_DESIGN_JSON=FILE equivalence.sh WORK_DIR NETLIST STAGES [RTL_ROOT]

set -euo pipefail
project=$(cd "$(dirname "$0")/.." && pwd)
work_arg=$1
netlist=$2
stages=$3
rtl_root=${4:-$project}
threads=4
budget_s=900

# the block's top and its design description, as the project's root names it
if [ -z "${EQUIVALENCE_DESIGN:-}" ] || [ -z "${EQUIVALENCE_DESIGN_JSON:-}" ]; then
  echo "equivalence: FAIL set EQUIVALENCE_DESIGN and EQUIVALENCE_DESIGN_JSON"
  exit 3
fi
design=$EQUIVALENCE_DESIGN

if [ ! -s "$netlist" ]; then
  echo "equivalence: FAIL no netlist $netlist"
  exit 1
fi
if [ ! -f "$stages/hints.lec" ]; then
  echo "equivalence: FAIL no synthesis stages in $stages"
  exit 1
fi

# eqcheck refuses a path through a link and inputs in its own folder
mkdir -p "$work_arg"
work=$(realpath "$work_arg")
rm -rf "$work/in"
mkdir -p "$work/in"
rm -f "$work/report.json" "$work/eqcheck.log" "$work/eqcheck.out"

# libraries: slow corner of the three thresholds, then the macros
libs=$FLOW_HOME/platforms/asap7/lib/NLDM
liberty=()
for vt in LVT SLVT RVT; do
  liberty+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
            "$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" "$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
            "$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64; do
  liberty+=("$libs/$macro.lib")
done
liberty=($(realpath "${liberty[@]}"))

# Scan flops mean stitched chains, whose outputs the RTL holds low: take scan_out off both designs.
remove=()
if grep -q -E '^\s*SDF[A-Za-z0-9_]+\s' "$netlist"; then
  remove=(scan_out)
  echo "equivalence: scan flops found, scan_out is left out of both designs"
  python3 "$project/scripts/remove_ports.py" "$netlist" "$work/in/netlist.v" scan_out
else
  echo "equivalence: no scan flops, scan_out is compared"
  cp "$netlist" "$work/in/netlist.v"
fi

# The stages of synthesis guide the search and are not believed; without them the routed
# netlist, which repair has resized and restructured, ran out of time.
cp -r "$stages" "$work/in/stages"

# Reference of the RTL. A copy of the sources with a design description of its own, whose paths
# count from the project's root, gives its own file list. A bare copy of rtl/ takes the project's.
rtl_root=$(realpath "$rtl_root")
if [ "$rtl_root" != "$(realpath "$project")" ] && [ -f "$rtl_root/$EQUIVALENCE_DESIGN_JSON" ]; then
  design_json=$rtl_root/$EQUIVALENCE_DESIGN_JSON
  mapfile -t sources < <(python3 -c 'import json, os, sys
for path in json.load(open(sys.argv[1]))["files"]:
    print(os.path.relpath(os.path.realpath(os.path.join(sys.argv[2], path)), sys.argv[3]))' \
    "$design_json" "$project" "$rtl_root")
else
  design_json=$project/$EQUIVALENCE_DESIGN_JSON
  mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$design_json")
fi
echo "equivalence: RTL files of $design_json"
echo "equivalence: writing the reference of ${#sources[@]} RTL files from $rtl_root"
reference_options=(--top "$design" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${liberty[@]}"; do
  reference_options+=(--lib "$lib")
done
for port in "${remove[@]}"; do
  reference_options+=(--remove-port "$port")
done
(cd "$rtl_root" && gatesyn ref "${reference_options[@]}" "${sources[@]}") > "$work/ref.log" 2>&1 || {
  tail -20 "$work/ref.log"
  echo "equivalence: FAIL the reference could not be written"
  exit 1
}

# job
quoted=$(printf "'%s', " "${liberty[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$design'
verilog_design2_top: '$design'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'apb_clk']
control_rule: off
constants: {scan_en: 0}
threads: $threads
hints: ['in/stages']
budget_wall_s: $budget_s
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

echo "equivalence: proving $netlist against the RTL in $work"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/eqcheck.out" 2>&1 || status=$?
grep -E 'Verdict|difference' "$work/eqcheck.out" || tail -5 "$work/eqcheck.out"
echo "equivalence: eqcheck took $(( $(date +%s) - start )) s and ended with $status"
case $status in
  0) echo "equivalence: PASS" ;;
  1) echo "equivalence: FAIL the netlist differs from the RTL" ;;
  2) echo "equivalence: FAIL no answer within the budget" ;;
  *) echo "equivalence: FAIL an input was refused or the checker could not run, see $work/eqcheck.out" ;;
esac
exit $status
