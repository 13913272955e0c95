#!/bin/bash
# Builds the lane testbench with ENGINES set to $1 in a copy of the sizing
# package, then runs the listed bench runs. Used for 9 and 12 engines, whose
# window and survivor maps differ from the committed 8.
set -euo pipefail

engines=$1
shift
out=build/sizes/$engines
rm -rf "$out"
mkdir -p "$out"

sed -E "s/localparam int ENGINES = [0-9]+;/localparam int ENGINES = $engines;/" rtl/npml_pkg.sv > "$out/npml_pkg.sv"
grep -q "ENGINES = $engines;" "$out/npml_pkg.sv"

files=$(python3 -c "import json; d=json.load(open('designs/npml_lane.json')); print(' '.join(d['files'] + d['bench']['files']))")
files=${files//rtl\/npml_pkg.sv/$out/npml_pkg.sv}

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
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
