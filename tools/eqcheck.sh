#!/usr/bin/env bash
set -euo pipefail

work=$1 netlist=$2 hints=$3
shift 4
top=${EQ_TOP:-bfwc}

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# NETLIST
# With scan, the scan outputs leave both designs: the RTL ties them low, the layout drives them
# from the chains. A synthesized netlist as the golden (EQ_GOLDEN) loses them too.
without_scan_out() {
  python3 - "$1" "$2" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1)
rest = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", rest, count=1)
open(sys.argv[2], "w").write(head + ";" + rest)
PY
}

if [[ ${EQ_SCAN:-0} == 1 ]]; then
  without_scan_out "$netlist" "$work/in/netlist.v"
  remove=(--remove-port scan_out)
else
  cp "$netlist" "$work/in/netlist.v"
  remove=()
fi

golden="in/reference.v"
if [[ -n ${EQ_GOLDEN:-} ]]; then
  without_scan_out "$EQ_GOLDEN" "$work/in/golden.v"
  golden="in/golden.v"
fi

# REFERENCE
# Written from the RTL also where a netlist is the golden, for the ports of the SRAM boxes.
libs=()
for lib in $EQ_LIBS; do libs+=(--lib "$lib"); done
gatesyn ref --top "$top" "${libs[@]}" "${remove[@]}" --findings "$work/in/findings.txt" \
  -o "$work/in/reference.v" "$@"

# Values that the RTL leaves open (x) only match anything under golden_x: dont_care, so
# they are shown here to be read.
grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" || true

# HINTS
hint_line=""
if [[ -z ${EQ_GOLDEN:-} && -d $hints ]]; then
  cp -r "$(realpath "$hints")" "$work/in/stages"
  hint_line="hints: ['in/stages']"
fi

# JOB
constants=""
[[ ${EQ_SCAN:-0} == 1 ]] && constants="constants: {scan_en: 0}"
liberty=$(for lib in $EQ_LIBS; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['$golden', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: ${EQ_GOLDEN_X:-free}
coarse_cells: true
clock: ['clk', 'reg_clk']
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
control_rule: off
$constants
$hint_line
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-3600}
report_json: report.json
log_file: eqcheck.log
YAML

# RUN
# Only exit 0 is a proof; 1 is a difference and 2 or more no answer.
cd "$work"
eqcheck --config job.yaml
