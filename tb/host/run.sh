#!/usr/bin/env bash
# Host port and register decoder testbench, with its planted fault
set -euo pipefail

repo=${REPO:-$(cd "$(dirname "$0")/../.." && pwd)}
build=${BUILD_DIR:-$repo/build/tb/host}
mkdir -p "$build"
cd "$repo"

command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

sources=(rtl/pkg/*.sv $(find rtl/host -name '*.sv' | sort) rtl/core/wb_decode.sv)
verilator --binary --timing --timescale 1ns/1ps -j "${BUILD_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host_port -Mdir "$build/obj" "${sources[@]}" \
  $(printf -- '-v %s ' sim/ecp5/[A-Z]*.v) tb/host/bridge_standin.sv tb/host/tb_host_port.sv \
  > "$build/verilator.log" 2>&1 || { tail -30 "$build/verilator.log"; echo "FAIL: build"; exit 1; }

result=0
status=0
"$build/obj/Vtb_host_port" > "$build/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL)|error in|responses,|response wait' "$build/sim.log" || true
if [ "$status" -ne 0 ] || ! grep -q '^PASS tb_host_port' "$build/sim.log"; then
  echo "FAIL: tb_host_port"
  result=1
fi

# One read answer expected one bit off must fail the response check.
status=0
"$build/obj/Vtb_host_port" +plant=response > "$build/plant.log" 2>&1 || status=$?
if [ "$status" -eq 0 ] || ! grep -q '^FAIL command_order_one_register' "$build/plant.log"; then
  echo "FAIL: the planted response fault was not caught"
  result=1
else
  echo "PASS planted response fault caught"
fi
exit $result
