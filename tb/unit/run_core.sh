#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

# Arguments: lane count, case folder written by core_case.py, then plusargs for the testbench.
lanes=${1:-4}
case_dir=${2:-build/core/cases/random_16}
shift 2 || true
build=build/core/lanes$lanes
mkdir -p "$build"

# Package with the lane count under test
sed "s/parameter int LANES = [0-9]*;/parameter int LANES = $lanes;/" rtl/bfwc_pkg.sv > "$build/bfwc_pkg.sv"

sources=(
  "$build/bfwc_pkg.sv"
  rtl/bfwc_icg.sv rtl/bfwc_sram.sv rtl/bfwc_lane.sv rtl/bfwc_pivot.sv rtl/bfwc_xbar.sv rtl/bfwc_seq.sv
  tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_R.sv
  tb/unit/core_tb.sv
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTH -Wno-UNOPTFLAT --assert \
  --top-module core_tb -Mdir "$build/obj" -o core_tb "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }
"$build/obj/core_tb" +dir="$case_dir" "$@"
