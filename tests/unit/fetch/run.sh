#!/usr/bin/env bash
# Fetch and line-buffer unit benches: Verilator builds and runs.
# RTL_DIR and OUT_DIR point the benches at another copy of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit/fetch}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_fetch --Mdir "$out/obj_fetch" -o tb_fetch \
  "$rtl/scl_fetch.sv" \
  "$root/tests/unit/fetch/tb_fetch.sv" > "$out/build_fetch.log" 2>&1 \
  || { tail -30 "$out/build_fetch.log"; exit 1; }

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module tb_line_buffers --Mdir "$out/obj_line_buffers" -o tb_line_buffers \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v" \
  "$rtl/scl_sram_1024x64.sv" \
  "$rtl/scl_line_buffers.sv" \
  "$root/tests/unit/fetch/tb_line_buffers.sv" > "$out/build_line_buffers.log" 2>&1 \
  || { tail -30 "$out/build_line_buffers.log"; exit 1; }

status=0
check() {
  local name=$1
  local log=$2
  local result
  result=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
  echo "$name: ${result:-no result}"
  if [ "$result" != "BENCH PASS" ] || grep -q -E "Assertion failed|%Error" "$log"; then
    grep -E "ERROR|Assertion|%Error" "$log" | head -10
    status=1
  fi
}

for mode in constant random late full abort held held_abort; do
  for seed in 1 2; do
    if [ "$mode" = full ] && [ "$seed" = 2 ]; then
      continue
    fi
    "$out/obj_fetch/tb_fetch" +mode=$mode +seed=$seed > "$out/fetch_${mode}_$seed.log" 2>&1 || true
    check "fetch $mode seed $seed" "$out/fetch_${mode}_$seed.log"
  done
done

# A burst of the first field released so that its last beat is in each
# stage from the queue head to the fill at the next field's fetch start
for lead in 64 65 66 67 68; do
  "$out/obj_fetch/tb_fetch" +mode=held_edge +hold_lead=$lead > "$out/fetch_held_edge_$lead.log" 2>&1 || true
  check "fetch held_edge lead $lead" "$out/fetch_held_edge_$lead.log"
done

# The last two let fills meet pass reads, as a late pass does
for args in "+seed=1" "+seed=2" "+seed=3 +meet=10" "+seed=4 +meet=40"; do
  name=$(echo "$args" | tr -d '+' | tr ' =' '_-')
  # shellcheck disable=SC2086
  "$out/obj_line_buffers/tb_line_buffers" $args > "$out/line_buffers_$name.log" 2>&1 || true
  check "line buffers $args" "$out/line_buffers_$name.log"
done

exit $status
