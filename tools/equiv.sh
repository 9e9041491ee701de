#!/bin/bash
# Proves a netlist of one level equal to its RTL with scan_en held at 0:
# tools/equiv.sh LEVEL NETLIST SYNTH_DIR WORK_DIR THREADS SOURCES..
set -euo pipefail
level=$1
netlist=$2
synth_dir=$3
work=$4
threads=$5
shift 5

libs=()
for vt in LVT RVT SLVT; do
  for group in AO INVBUF OA SEQ SIMPLE; do
    libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done
for macro in fakeregfile_128x64 fakeram7_256x32 fakeram_256x64 fakeram7_64x28 fakeregfile_64x64; do
  libs+=("$FLOW_HOME/platforms/asap7/lib/NLDM/$macro.lib")
done

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real
# folder with its inputs one level down.
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in"
mkdir -p "$work/in"

# Reference and netlist without the scan outputs, which the RTL ties low
gatesyn ref --top "$level" $(printf -- '--lib %s ' "${libs[@]}") --remove-port scan_out \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "$@"
perl -0pe 's/\n\s*scan_out,//; s/,\n\s*scan_out\)/)/; s/\boutput(\s*\[\d+:\d+\])?\s+scan_out;/wire$1 scan_out;/' \
  "$netlist" > "$work/in/net.v"
cp -r "$synth_dir/stages" "$work/in/stages"

liberty=$(printf "'%s', " "${libs[@]}")
clocks="['clk_core']"
control_rule=on
if [ "$level" = bpr_top ]; then
  # Three asynchronous clocks: glitches and crossings are left to the crossing checks.
  clocks="['clk_core', 'clk_d2d', 'clk_reg']"
  control_rule=off
fi
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${liberty%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: $control_rule
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
