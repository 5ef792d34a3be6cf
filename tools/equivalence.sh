#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
shift 4
sources=("$@")
platform=$FLOW_HOME/platforms/asap7/lib/NLDM

libs=()
for vt in RVT SLVT; do
    libs+=("$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF AO OA SIMPLE; do
        libs+=($platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)
    done
done
libs+=("$platform/fakeram_256x64.lib")

rm -rf "$work"
mkdir -p "$work/in"
lib_words=()
for lib in "${libs[@]}"; do
    lib_words+=(--lib "$lib")
done

# REFERENCE
gatesyn ref --top "$top" "${lib_words[@]}" --remove-port scan_out -o "$work/in/ref.v" \
    --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1

# CANDIDATE
# Scan is compared in functional mode: scan_en is held low, and scan_out leaves both sides.
sed -z -e 's/,\s*scan_out\s*);/);/' -e 's/\([(,]\s*\)scan_out,\s*/\1/' \
    -e 's/\boutput\(\s*\[[0-9]*:0\]\s*scan_out;\)/wire\1/' "$netlist" > "$work/in/net.v"
cp -r "$stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: 8
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
