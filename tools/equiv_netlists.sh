#!/bin/bash
# tools/equiv_netlists.sh GOLDEN_NETLIST CANDIDATE_NETLIST WORK_DIR
# Proves a routed netlist equal to a synthesized one with eqcheck, in
# functional mode: scan_en and test_mode held at 0, the scan outputs taken
# off the candidate. Used for a functional ECO, whose reference is the
# synthesis of the changed RTL. Only exit 0 passes.
set -euo pipefail
golden=$1
candidate=$2
work=$(realpath -m "$3")
platform=$FLOW_HOME/platforms/asap7
top=choiseul_pds

rm -rf "$work"
mkdir -p "$work/in"

libs=()
for flavor in LVT RVT SLVT SRAM; do
  for group in AO INVBUF OA SIMPLE; do
    libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_2*.lib.gz | head -1)")
  done
  libs+=("$(ls $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_2*.lib | head -1)")
done
libs+=("$platform/lib/NLDM/fakeram_256x128.lib" "$platform/lib/NLDM/fakeram_256x64.lib")

# The synthesized netlist ties scan_out low and the routed one drives it from
# the chains, so both lose the port.
python3 - "$golden" "$work/in/golden.v" "$candidate" "$work/in/candidate.v" <<'PY'
import re, sys
for source, target in ((sys.argv[1], sys.argv[2]), (sys.argv[3], sys.argv[4])):
    text = open(source).read()
    text = re.sub(r'\bscan_out\s*,', '', text, count=1)
    text = re.sub(r'\boutput\s+(\[[0-9]+:[0-9]+\]\s*)scan_out\s*;', r'wire \1scan_out;', text, count=1)
    open(target, 'w').write(text)
PY

quoted_libs=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted_libs%, }]
mode: replace
cloned_gates: allow
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
budget_wall_s: 3000
threads: ${NUM_CORES:-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
