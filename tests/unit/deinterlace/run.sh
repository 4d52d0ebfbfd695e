#!/usr/bin/env bash
# Deinterlacer unit bench: vectors, Verilator build and runs.
# RTL_DIR and OUT_DIR point the bench at another copy of the RTL.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/unit/deinterlace}
mkdir -p "$out"

python3 "$root/tests/unit/deinterlace/make_vectors.py" "$out/vectors" --seed 1

# Behavioural stand-in for the clock-gate cell, whose kit model needs the
# delayed nets of its specify block
cat > "$out/sg13g2_slgcp_1.sv" <<'MODEL'
module sg13g2_slgcp_1 (
  input  logic CLK,
  input  logic GATE,
  input  logic SCE,
  output logic GCLK
);
  logic enable;
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end
  assign GCLK = CLK & enable;
endmodule
MODEL

verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_deinterlace --Mdir "$out/obj" -o tb_deinterlace \
  "$out/sg13g2_slgcp_1.sv" \
  "$rtl/scl_clock_gate.sv" \
  "$rtl/scl_deinterlace_blend.sv" \
  "$rtl/scl_deinterlace_curve.sv" \
  "$rtl/scl_deinterlace.sv" \
  "$root/tests/unit/deinterlace/tb_deinterlace.sv" > "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; exit 1; }

# Aborts meet the paced last pass of field 4 (F = 0, three lines) at both
# parities of the pixel count, from before the pass to near its end
runs=("+seed=1" "+seed=2 +abort_field=1" "+seed=3 +abort_field=2")
for delay in 50 200 376 379 380 381 382 700 701 1200 1201 1800 1801 2000 2001; do
  runs+=("+seed=4 +abort_field=4 +abort_delay=$delay")
done

status=0
run=0
for args in "${runs[@]}"; do
  run=$((run + 1))
  # shellcheck disable=SC2086
  "$out/obj/tb_deinterlace" +vectors="$out/vectors" $args > "$out/run$run.log" 2>&1 || true
  result=$(grep -E "BENCH (PASS|FAIL)" "$out/run$run.log" | tail -1 || true)
  echo "run $run ($args): ${result:-no result}"
  if [ "$result" != "BENCH PASS" ] || grep -q -E "Assertion failed|%Error" "$out/run$run.log"; then
    grep -E "ERROR|Assertion|%Error" "$out/run$run.log" | head -10
    status=1
  fi
done
exit $status
