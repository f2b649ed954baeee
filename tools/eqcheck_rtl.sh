#!/usr/bin/env bash
set -euo pipefail

work=$1
top=${EQ_TOP:-bfwc}
resets=${EQ_RESETS-rst_n reg_rst_n}
read -r -a golden_rtl <<< "$EQ_GOLDEN_RTL"
read -r -a candidate_rtl <<< "$EQ_CANDIDATE_RTL"
read -r -a models <<< "$EQ_MODELS"

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/translation" "$work/revision"
mkdir -p "$work/in"

# REFERENCES
# Both designs are written with the models in place of the SRAM and clock gate boxes.
for side in golden candidate; do
  files="${side}_rtl[@]"
  gatesyn ref --top "$top" --findings "$work/in/${side}_findings.txt" -o "$work/in/${side}.v" \
    "${!files}" "${models[@]}"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/${side}_findings.txt" || true
done

# CANDIDATE IN GATES
# The checker takes no word-level cells in the candidate.
GATES_TOP=$top GATES_LIBS="$EQ_LIBS" GATES_RESETS="$resets" GATES_OUT="$work/in/candidate.gates.v" \
  GATES_RTL="${candidate_rtl[*]} ${models[*]}" gatesyn tools/rtl_gates.tcl > "$work/in/gates.log" 2>&1 ||
  { cat "$work/in/gates.log"; exit 5; }

# JOBS
# translation: the candidate's own RTL against its gates; revision: the golden RTL against them.
reset_map=$(for name in $resets; do printf '%s: 0, ' "$name"; done)
reset_lines=""
[[ -n $resets ]] && reset_lines=$(printf 'reset: {%s}\nreset_cycles: 4' "${reset_map%, }")
clock_list=$(for name in ${EQ_CLOCKS:-clk reg_clk}; do printf "'%s', " "$name"; done)
job() {
  mkdir -p "$work/$1/in"
  cp "$work/in/$2" "$work/in/candidate.gates.v" "$work/$1/in/"
  cat > "$work/$1/job.yaml" <<YAML
input_paths:
  - ['in/$2']
  - ['in/candidate.gates.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
mode: replace
golden_x: free
coarse_cells: true
fine_cells: both
clock: [${clock_list%, }]
$reset_lines
control_rule: off
threads: ${EQ_THREADS:-4}
budget_wall_s: ${EQ_WALL_S:-1800}
report_json: report.json
log_file: eqcheck.log
YAML
}
job translation candidate.v
job revision golden.v

# RUN
# Only exit 0 is a proof; 1 is a difference and 2 or more no answer.
for name in translation revision; do
  start=$SECONDS
  status=0
  (cd "$work/$name" && eqcheck --config job.yaml) || status=$?
  echo "$name: exit $status after $((SECONDS - start)) s"
  grep -h Verdict "$work/$name/eqcheck.log" || true
  [[ $status == 0 ]] || exit "$status"
done
