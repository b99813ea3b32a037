#!/bin/bash
# usage: scripts/run_bench.sh [PLUSARGS...]
# Runs the testbench in Verilator as sign-off does, once for each run in design.json (or for the
# plusargs given), then the reset runs again from a random start state, the reference model's own
# check, and every run in the simulator through the project's bench target.
set -uo pipefail
cd "$(dirname "$0")/.."

bench_dir=${BENCH_DIR:-build/bench}
out=$bench_dir/runs
period=7.936
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"
failed=0

design() {
  python3 -c "import json; d = json.load(open('design.json')); print($1)"
}

top=$(design 'd["bench"]["top"]')
design_files=$(design '" ".join(d["files"])')
bench_files=$(design '" ".join(d["bench"]["files"])')
if [ $# -gt 0 ]; then
  runs=("$*")
else
  mapfile -t runs < <(design '"\n".join(d["bench"]["plusargs"])')
fi

# the last line that Verilator did not add after $finish
verdict() {
  grep -v '^- ' "$1" | tail -n 1
}

run() {
  local binary=$1
  local name=$2
  shift 2
  local log="$out/$name.log"
  local start=$(date +%s.%N)
  "$binary" "$@" "+period_ns=$period" > "$log" 2>&1
  local status=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ "$status" -eq 0 ] && [ "$(verdict "$log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-44s pass  %6.2f s\n' "$name" "$seconds"
  else
    printf '%-44s FAIL  %6.2f s  (%s)\n' "$name" "$seconds" "$log"
    grep -E '^ERROR|%Error' "$log" | head -n 5 | sed 's/^/    /'
    failed=1
  fi
  total=$(echo "$total + $seconds" | bc)
}

# Verilator, with X values that +verilator+rand+reset can set at run time
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-assign unique --x-initial unique --top-module "$top" -Mdir "$out/verilator" \
  $design_files "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
  tb/cells/sg13g2_slgcp_1.v $bench_files > "$out/verilator_build.log" 2>&1 \
  || { tail -n 20 "$out/verilator_build.log"; exit 1; }

total=0
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
  run "$out/verilator/V$top" "$name" $plusargs
done
echo "Verilator runs took $total s together"

verilator_total=$total
total=0
for plusargs in "${runs[@]}"; do
  case "$plusargs" in
    *reset*)
      name=$(echo "$plusargs" | sed -e 's/^+//' -e 's/ +/,/g')
      for start in 1 2 3; do
        run "$out/verilator/V$top" "$name,random_start=$start" $plusargs +verilator+rand+reset+2 "+verilator+seed+$start"
      done
      ;;
  esac
done

# the model against its hand-worked pixels
verilator --binary --timing -j 4 -Wno-fatal --top-module aloe_dms_model_check -Mdir "$out/model" \
  rtl/aloe_direction_pkg.sv tb/aloe_dms_model.sv tb/aloe_dms_model_check.sv > "$out/model_build.log" 2>&1 \
  || { tail -n 20 "$out/model_build.log"; exit 1; }
run "$out/model/Valoe_dms_model_check" model_check
verilator_total=$(echo "$verilator_total + $total" | bc)

# the simulator, through the project's own target and hook, its compiles included
simulator_start=$(date +%s.%N)
echo "+check=model" > "$out/model_runs.txt"
BENCH_TOP=aloe_dms_model_check BENCH_SOURCES="rtl/aloe_direction_pkg.sv tb/aloe_dms_model.sv tb/aloe_dms_model_check.sv" \
  PIX_PERIOD=$period THREADS=4 tools/bench.sh "$out/simulator_model" "$out/model_runs.txt" || failed=1
make --no-print-directory bench THREADS=4 BENCH_DIR="$bench_dir" > "$out/simulator.log" 2>&1 || failed=1
grep -E '^test=' "$out/simulator.log"

# the register file's own assertions, bound to it, on the runs that reset and write
rtl_files="$design_files $(sed -n 's/^MACRO_MODELS := //p' build/platform/platform.mk) tb/cells/sg13g2_slgcp_1.v"
printf '%s\n' +test=settings_race "+test=resets,test_mode" +test=reset_sweep > "$out/unit_runs.txt"
BENCH_TOP=$top BENCH_SOURCES="tb/aloe_registers_checks.sv $rtl_files $bench_files" \
  PIX_PERIOD=$period THREADS=4 tools/bench.sh "$out/simulator_units" "$out/unit_runs.txt" | sed 's/^/units: /' || failed=1

# the other DIRECTIONS values, with the testbench's dut built for each
for value in 4 8; do
  mkdir -p "$out/directions_$value"
  sed "s/^  aloe_dms dut (\.\*);/  aloe_dms #(.DIRECTIONS($value)) dut (.*);/" tb/aloe_dms_tb.sv \
    > "$out/directions_$value/aloe_dms_tb.sv"
  grep -q "DIRECTIONS($value)" "$out/directions_$value/aloe_dms_tb.sv" || { echo "no dut instance to set"; exit 1; }
  printf '%s\n' +test=workload "+test=frames,directions" > "$out/directions_$value/runs.txt"
  BENCH_TOP=$top BENCH_SOURCES="$rtl_files tb/aloe_dms_model.sv $out/directions_$value/aloe_dms_tb.sv" \
    PIX_PERIOD=$period THREADS=4 tools/bench.sh "$out/directions_$value" "$out/directions_$value/runs.txt" \
    | sed "s/^/DIRECTIONS=$value: /" || failed=1
done

simulator_total=$(echo "$(date +%s.%N) - $simulator_start" | bc)
printf 'runs took %.1f s in Verilator and %.1f s in the simulator\n' "$verilator_total" "$simulator_total"

exit $failed
