#!/bin/bash
# tools/equiv.sh PLACED_DB WORK_DIR SOURCES..
# SYNTH_STAGES, if set, names the folder of gatesyn's stages, given as hints.
# Proves the placed netlist equal to the RTL with eqcheck, in functional mode:
# scan_en and test_mode held at 0, scan outputs off both designs. eqcheck
# refuses links and inputs in its working folder, so it runs in the real
# folder with its inputs one folder below. Only exit 0 passes.
set -euo pipefail
database=$1
work=$(realpath -m "$2")
shift 2
sources=("$@")
platform=$FLOW_HOME/platforms/asap7
top=choiseul_pds

rm -rf "$work"
mkdir -p "$work/in"

# Every threshold, since a final database of release 2.0 holds SLVT and SRAM
# threshold cells beside LVT and RVT.
libs=()
for flavor in LVT RVT SLVT SRAM; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_2*.lib | head -1)")
done
macro_libs=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram_256x64.lib")

# NETLIST OF THE PLACED DESIGN, WITHOUT TAPS AND SCAN OUTPUTS
cat > "$work/write_netlist.tcl" <<TCL
read_db $(realpath "$database")
write_verilog -remove_cells {TAPCELL*} $work/in/placed.v
TCL
/usr/local/bin/laypnr -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1
python3 - "$work/in/placed.v" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\bscan_out\s*,', '', text, count=1)
text = re.sub(r'\boutput\s+(\[[0-9]+:[0-9]+\]\s*)scan_out\s*;', r'wire \1scan_out;', text, count=1)
open(sys.argv[2], 'w').write(text)
PY

# REFERENCE FROM THE RTL
lib_args=()
for lib in "${libs[@]}" "${macro_libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top $top "${lib_args[@]}" --remove-port scan_out -o "$work/in/ref.v" \
  --findings "$work/in/ref.findings" "${sources[@]}" > "$work/ref.log" 2>&1

# An x in the RTL (a read past the end of an array, say) may take any value in
# the netlist, as the reference's findings tell.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

hints=""
if [ -n "${SYNTH_STAGES:-}" ] && [ -d "$SYNTH_STAGES" ]; then
  cp -r "$SYNTH_STAGES" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# JOB
quoted_libs=$(printf "'%s', " "${libs[@]}" "${macro_libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: 3000
threads: ${NUM_CORES:-4}
report_json: 'report.json'
$hints
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
