#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

# CASES
# Every model case in tests/cases, plus a mix of random reports over K, layout and L.
cases=build/core/cases
mkdir -p "$cases"
for dir in tests/cases/*/; do
  name=$(basename "$dir")
  [ -f "$dir/csi.hex" ] || continue
  grep -q "revision: A1" "$dir/case.txt" 2>/dev/null && continue
  python3 tb/unit/core_case.py --out "$cases/$name" --case "$dir" > /dev/null || exit 1
done
python3 tb/unit/core_case.py --out "$cases/mix" --random 2 1 0 2 --random 3 5 2 3 --random 4 8 1 4 \
  --random 5 15 0 4 --random 6 16 2 2 --random 7 3 1 3 --random 8 16 0 3 > /dev/null || exit 1
python3 tb/unit/core_case.py --out "$cases/random_16" --random 1 16 1 4 > /dev/null || exit 1

# RUNS
# Arguments are lane counts (default 4).
status=0
for lanes in "${@:-4}"; do
  for dir in "$cases"/*/; do
    name=$(basename "$dir")
    output=$(tb/unit/run_core.sh "$lanes" "$dir" 2>&1)
    line=$(echo "$output" | grep -E "CORE (PASS|FAIL)|TIMEOUT|Assertion" | tail -1)
    interval=$(echo "$output" | grep -E "FIGURE interval" | tail -1 | awk '{print $4}')
    turnaround=$(echo "$output" | grep -E "FIGURE max_turnaround" | awk '{print $3}')
    echo "LANES $lanes $name: ${line:-no result} (last interval ${interval:-none}, pivot turnaround ${turnaround:-none})"
    case "$line" in *PASS*) ;; *) status=1 ;; esac
  done
done
exit $status
