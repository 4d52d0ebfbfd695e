#!/usr/bin/env bash
# Build the top-level testbench with Verilator and run it as sign-off does.
#
#   tb/run_bench.sh               build, then run all twelve runs
#   tb/run_bench.sh workload axi  build, then run the named tests
#   tb/run_bench.sh build         build only
#
# Extra plusargs go in BENCH_ARGS (for example "+cases_dir=build/cases
# +case=full_height"). BENCH_RTL replaces the rtl/*.sv list, for a netlist.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=${BENCH_DIR:-build/tb}
period=${BENCH_PERIOD:-10}
tests_all="workload capacity ratios packets lines reset_video reset_core reset_both axi tile_stall tile_stall_eighth ready_high"

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

bench_files="tb/scl_tb_pkg.sv tb/scl_tb_video_source.sv tb/scl_tb_axi_slave.sv tb/scl_tb_tile_checker.sv tb/mirbat_scl_tb.sv"
rtl_files=${BENCH_RTL:-$(ls rtl/*.sv)}
model_files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  $cells/sg13g2_udp.v"

build() {
  mkdir -p "$out"
  # Only the clock gate is taken from the cell library
  verilator --binary --timing -j 2 --build-jobs 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
    --timescale 1ns/1ps -DFUNCTIONAL \
    --top-module mirbat_scl_tb -Mdir "$out/obj" \
    $bench_files $rtl_files $model_files -v "$cells/sg13g2_stdcell.v" \
    > "$out/build.log" 2>&1 || { tail -40 "$out/build.log"; echo "build failed, see $out/build.log"; exit 1; }
}

run() {
  local test=$1 log="$out/logs/$1.log" start
  mkdir -p "$out/logs"
  start=$EPOCHREALTIME
  "$out/obj/Vmirbat_scl_tb" +test="$test" ${BENCH_ARGS:-} +period_ns="$period" > "$log" 2>&1 || true
  printf '%-20s %6.1f s  %s\n' "$test" "$(awk "BEGIN { print $EPOCHREALTIME - $start }")" \
    "$(grep -m 2 -E '^(BENCH|FIGURE)|%Error' "$log" | tr '\n' ' ')"
}

tests=${*:-$tests_all}
if [ "$tests" = build ]; then
  build
  exit 0
fi
build
start_all=$EPOCHREALTIME
for test in $tests; do
  run "$test"
done
printf '%-20s %6.1f s\n' total "$(awk "BEGIN { print $EPOCHREALTIME - $start_all }")"
