#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
#
#   scripts/sim/reset_xcheck.sh            check rtl/
#   scripts/sim/reset_xcheck.sh DIR        check the .sv files in DIR instead
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

rtl_dir=${1:-rtl}
out=${XCHECK_DIR:-build/sim/reset_xcheck}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rtl_files=$(ls "$rtl_dir"/*.sv 2> /dev/null) || { echo "no .sv files in $rtl_dir"; echo "0 passed, 1 failed"; exit 1; }
model_files="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $sram/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v
  scripts/sim/sg13g2_slgcp_1.v"

rm -rf "$out"
mkdir -p "$out"

# Two builds: resets low from time 0, and resets that fall after time 0
for start in low falls; do
  defines=-DFUNCTIONAL
  [ "$start" = falls ] && defines="$defines -DRESET_FALLS"
  if ! iverilog -g2012 -gno-assertions $defines -s reset_xcheck_tb -o "$out/$start.vvp" \
      scripts/sim/reset_xcheck_tb.sv $rtl_files $model_files > "$out/build_$start.log" 2>&1; then
    grep -v 'sorry: constant selects' "$out/build_$start.log" | tail -20
    echo "build failed, see $out/build_$start.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0
printf '%-8s %-6s %s\n' start ready result
for start in low falls; do
  for ready in 0 1; do
    log="$out/${start}_ready$ready.log"
    timeout 300 vvp -n "$out/$start.vvp" +ready=$ready > "$log" 2>&1 || true
    if [ "$(grep '^XCHECK' "$log" | tail -1)" = "XCHECK PASS" ] && ! grep -q 'XCHECK \(ERROR\|FAIL\)' "$log"; then
      result=PASS
      passed=$((passed + 1))
    else
      result="FAIL ($(grep -m 1 'XCHECK \(ERROR\|FAIL\)' "$log" || echo 'no verdict, see log'))"
      failed=$((failed + 1))
    fi
    printf '%-8s %-6s %s\n' "$start" "$ready" "$result"
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
