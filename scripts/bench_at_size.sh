#!/bin/bash
# Builds the lane testbench with NPML_ENGINES set to $1, then runs the listed
# bench runs. Used for 9 and 12 engines, whose window and survivor maps differ
# from the default 8.
set -euo pipefail

engines=$1
shift
out=build/sizes/$engines
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c "import json; d=json.load(open('designs/npml_lane.json')); print(' '.join(d['files'] + d['bench']['files']))")

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DNPML_ENGINES="$engines" \
  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" rtl/lib/fakeregfile_128x64.sv $files \
  --top-module npml_lane_tb -Mdir "$out/obj" -o bench > "$out/build.log" 2>&1

status=0
for run in "$@"; do
  log="$out/${run//[^a-z_]/}.log"
  if timeout 300 "$out/obj/bench" "+test=$run" +period_ns=0.903 > "$log" 2>&1 \
      && grep -qx "BENCH PASS" "$log" \
      && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    echo "PASS $engines engines test=$run"
  else
    echo "FAIL $engines engines test=$run (see $log)"
    status=1
  fi
done
exit $status
