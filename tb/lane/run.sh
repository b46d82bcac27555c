#!/usr/bin/env bash
# Rebasing lane testbench against the Python reference, with its planted fault
set -euo pipefail

repo=${REPO:-$(cd "$(dirname "$0")/../.." && pwd)}
build=${BUILD_DIR:-$repo/build/tb_unit_b/lane}
python=${PYTHON:-python3}
mkdir -p "$build/cases"
cd "$repo"
export PYTHONPATH=$repo/model${PYTHONPATH:+:$PYTHONPATH}

for tool in verilator "$python"; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

cases=$("$python" tb/lane/cases.py write "$build/cases") || { echo "FAIL: stimulus"; exit 1; }

verilator --binary --timing --timescale 1ns/1ps -j "${BUILD_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_lane -Mdir "$build/obj" -y rtl/core rtl/pkg/tcspc_pkg.sv tb/lane/tb_lane.sv > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

# A run that stops early leaves a log without its end record, which the check fails.
# The lane's ring check does not stop a run, so that the check can compare its reports
# with the reference.
for name in $cases planted; do
  timeout 120 "$build/obj/Vtb_lane" +stim="$build/cases/$name.stim" +log="$build/cases/$name.log" \
    +verilator+error+limit+100000 > "$build/cases/$name.out" 2>&1 \
    || echo "simulation of $name stopped with status $?"
done

status=0
"$python" tb/lane/cases.py check "$build/cases" || status=$?

# An interval with a wrong reciprocal must show up, or the comparison sees nothing.
"$python" tb/lane/cases.py check "$build/cases" --planted > "$build/planted.txt" 2>&1 || true
cat "$build/planted.txt"
if grep -q '^FAIL planted' "$build/planted.txt"; then
  echo "PASS planted wrong reciprocal caught"
else
  echo "FAIL: the planted wrong reciprocal was not caught"
  status=1
fi
exit $status
