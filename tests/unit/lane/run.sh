#!/usr/bin/env bash
# Lane bench: the top-level testbench with a pointer checker bound into the
# video FIFO, run with plusargs beyond sign-off's twelve runs.
# RTL_DIR and OUT_DIR point the bench at another copy of the RTL, JOBS sets
# how many runs go at once.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit/lane}
jobs=${JOBS:-4}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out/logs"

# Only the clock gate is taken from the cell library
verilator --binary --timing --assert -j 2 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL \
  --top-module mirbat_scl_tb -Mdir "$out/obj" \
  tb/scl_tb_pkg.sv tb/scl_tb_video_source.sv tb/scl_tb_axi_slave.sv \
  tb/scl_tb_tile_checker.sv tb/mirbat_scl_tb.sv \
  tests/unit/lane/scl_fifo_check.sv \
  "$rtl"/*.sv \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# Each run has a seed of its own, its place in the list
runs=()
add() {
  runs+=("$* +seed=${#runs[@]}")
}

# Late passes: field 0 and field 1 fetched at 400 cycles a burst, and only
# the fill of T line 3 in field 0 at 700, so that pass 3 reads a line whose
# fill met the reads of late pass 2
add +test=late_fetch
add +test=late_fetch +slow_field=1
add +test=late_fetch +slow_fill=6 +fabric_latency=700

# vid_rst_n during the paced last pass, at two adjacent cycles each
for delay in 50 380 700 1200 1600 1999; do
  add +test=reset_last_pass +reset_delay=$delay +reset_step=1
done

# Hand-overs 1 ps apart either way, at several clk and vid_clk phases, then
# both resets overlapping by 0, 1 and 3 clk cycles
for overlap in 1 -1; do
  for phases in "0.2 0.2" "0.2 6.7" "5.0 13.2" "9.8 3.4"; do
    # shellcheck disable=SC2086
    set -- $phases
    add +test=reset_handover +overlap_ps=$overlap +clk_phase_ns=$1 +vid_phase_ns=$2
  done
done
for cycles in 0 1 3; do
  add +test=reset_handover +overlap_cycles=$cycles
done

run() {
  local number=$1 args=$2 start
  start=$EPOCHREALTIME
  # shellcheck disable=SC2086
  "$out/obj/Vmirbat_scl_tb" $args +period_ns=10 > "$out/logs/$number.log" 2>&1 || true
  awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start }" > "$out/logs/$number.time"
}

start_all=$EPOCHREALTIME
for number in "${!runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  run "$number" "${runs[$number]}" &
done
wait

status=0
for number in "${!runs[@]}"; do
  log=$out/logs/$number.log
  result=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  printf '%-80s %5s s  %s\n' "${runs[$number]}" "$(cat "$out/logs/$number.time")" "${result:-no result}"
  if [ "$result" != "BENCH PASS" ] || grep -q -E "Assertion failed|%Error" "$log"; then
    grep -E "check failed|Assertion|%Error" "$log" | head -5
    status=1
  fi
done
printf '%-80s %5s s\n' total "$(awk "BEGIN { printf \"%.1f\", $EPOCHREALTIME - $start_all }")"
exit $status
