#!/usr/bin/env bash
# Top-level testbench: case files, build, scenarios and the model comparison
set -euo pipefail

repo=${REPO:-$(cd "$(dirname "$0")/../.." && pwd)}
cd "$repo"
mode=${TB_MODE:-short}
simulator=${TB_SIMULATOR:-verilator}
build=$(realpath -m "${BUILD_DIR:-build/tb/top}")
export TMPDIR=${TMPDIR:-/tmp}
export PYTHONPATH="$repo/model${PYTHONPATH:+:$PYTHONPATH}"

# Each run is a case file and a scenario, "clean" or "resets". The events of a run
# other than the resets scenario come from its case file.
case $mode in
  short) runs="short:clean resets:resets cable_pull:clean laser_off:clean silent_link:clean
               mem_reset_unlocked:clean stream_stall:clean slow_board:clean rated_reset_values:clean
               engines_core_reset:clean engines_enabled_apart:clean engines_beyond_table:clean"
         timeout=1500 ;;
  full)  runs="long:clean laser_dark:clean"; timeout=14400 ;;
  smoke) runs="";           timeout=3600 ;;
  *)     echo "run.sh: unknown TB_MODE $mode"; exit 1 ;;
esac

for tool in python3 "$simulator"; do
  command -v "$tool" > /dev/null || { echo "run.sh: $tool not found"; exit 1; }
done

rtl="rtl/pkg/tcspc_pkg.sv $(find rtl -name '*.sv' ! -path 'rtl/pkg/*' | sort)"
models=$(ls sim/ecp5/[A-Z]*.v)
bench=$(sed -e 's/#.*//' tb/top/sources.f)
mkdir -p "$build"

# case files, made while the simulator builds
cases=$(for run in $runs; do echo "${run%%:*}"; done | sort -u)
generators=()
for name in $cases; do
  work=$build/$name
  rm -rf "$work/case" && mkdir -p "$work"
  python3 -m tcspc_model.gen "tests/cases/$name.json" "$work/case" > "$work/gen.log" 2>&1 &
  generators+=("$name:$!")
done

# the board and bridge models check themselves first
model_files="rtl/pkg/tcspc_pkg.sv sim/models/board_model.sv sim/models/bridge_model.sv sim/models/tb_models.sv"
case $simulator in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -j "${BUILD_JOBS:-0}" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_models -Mdir "$build/models" $model_files > "$build/models.log" 2>&1 \
      || { tail -30 "$build/models.log"; exit 1; }
    (cd "$build" && models/Vtb_models) > "$build/models_run.log" 2>&1 || true
    ;;
  iverilog)
    iverilog -g2012 -o "$build/models.vvp" -s tb_models $model_files > "$build/models.log" 2>&1 \
      || { tail -30 "$build/models.log"; exit 1; }
    (cd "$build" && vvp -n models.vvp) > "$build/models_run.log" 2>&1 || true
    ;;
esac
grep -q "^PASS" "$build/models_run.log" || { tail -20 "$build/models_run.log"; echo "run.sh: the model self-test failed"; exit 1; }
echo "board and bridge models: PASS"

# The design build is the longest step, so it takes at least four jobs even when
# the test runner has shared the processors out among all benches.
build_jobs=${BUILD_JOBS:-0}
[ "$build_jobs" -ne 0 ] && [ "$build_jobs" -lt 4 ] && build_jobs=4

start=$(date +%s)
case $simulator in
  verilator)
    verilator --binary --timing --timescale 1ns/1ps -j "$build_jobs" -Wno-fatal -Wno-lint -Wno-style \
      --top-module tb_top -Mdir "$build/obj" $rtl $(printf -- '-v %s ' $models) $bench \
      > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    simulate=("$build/obj/Vtb_top")
    pass="^PASS"
    ;;
  iverilog)
    iverilog -g2012 -o "$build/tb.vvp" -s tb_top $rtl $(printf -- '-l %s ' $models) $bench \
      > "$build/build.log" 2>&1 || { tail -30 "$build/build.log"; exit 1; }
    simulate=(vvp -n "$build/tb.vvp")
    pass=$([ "$mode" = smoke ] && echo "^PASS" || echo "^DONE")
    ;;
  *)
    echo "run.sh: unknown TB_SIMULATOR $simulator"; exit 1 ;;
esac
echo "built with $simulator in $(( $(date +%s) - start )) s"

for entry in "${generators[@]}"; do
  name=${entry%%:*}
  wait "${entry##*:}" || { cat "$build/$name/gen.log"; echo "run.sh: the case generator failed on $name"; exit 1; }
  head -1 "$build/$name/gen.log"
done

# One run: the simulation, and under Icarus the checker, which it cannot start itself.
simulate_run() {
  local name=$1 scenario=$2 work dumps status=0 began
  work=$build/$name
  dumps=$work/$scenario
  [ "$mode" = smoke ] && { work=$build/smoke; dumps=$work; }
  rm -rf "$dumps" && mkdir -p "$dumps"
  began=$(date +%s)
  python3 scripts/run_sim.py --log "$dumps/sim.log" --timeout $timeout --pass "$pass" -- \
    "${simulate[@]}" +mode=$mode +scenario=$scenario +case="tests/cases/$name.json" +work="$work" \
    +case_dir="$work/case" +dump_dir="$dumps" > "$dumps/run.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && [ "$simulator" = iverilog ] && [ "$mode" != smoke ]; then
    python3 -m tcspc_model.check "$work/case" "$dumps" >> "$dumps/run.log" 2>&1 || status=$?
  fi
  echo "$status $(( $(date +%s) - began ))" > "$dumps/status"
}

# The runs go side by side, since each simulation takes one processor, and the
# other benches are done long before the runs start.
parallel=${TB_PARALLEL:-$(nproc)}
[ "$mode" = smoke ] && runs="smoke:smoke"
started=0
for run in $runs; do
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    sleep 2
  done
  simulate_run "${run%%:*}" "${run##*:}" &
  started=$((started + 1))
done
wait

failed=""
for run in $runs; do
  name=${run%%:*}
  scenario=${run##*:}
  dumps=$build/$name/$scenario
  [ "$mode" = smoke ] && dumps=$build/smoke
  result=$(cat "$dumps/status" 2>/dev/null || echo "1 0")
  status=${result%% *}
  grep -E "^(PASS|FAIL|NOTE|ERROR|running)|Assertion failed|cable pull|silent from|released locked|host stall|published out of lock|forced|10 MHz gap|PPS edge|mem reset|stream blocks" \
    "$dumps/run.log" | sed -e "s|^|  $name $scenario: |" | head -60 || true
  echo "run $name $scenario: $([ "$status" = 0 ] && echo PASS || echo FAIL) in ${result##* } s"
  [ "$status" = 0 ] || { tail -5 "$dumps/run.log" | sed -e 's/^/    /'; failed="$failed $name:$scenario"; }
done

if [ -n "$failed" ]; then
  echo "FAIL:$failed"
  exit 1
fi
echo "PASS"
