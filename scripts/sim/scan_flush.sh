#!/usr/bin/env bash
# Scan flush of the stitched netlist in Verilator
#
#   scripts/sim/scan_flush.sh                    netlist written from FLUSH_ODB (build/scan_stitch/mirbat_scl.odb),
#                                                chains from FLUSH_CHAINS (build/scan_stitch/chains.txt)
#   scripts/sim/scan_flush.sh NETLIST CHAINS     a given netlist and chain list
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

out=${FLUSH_DIR:-build/sim/scan_flush}
database=${FLUSH_ODB:-build/scan_stitch/mirbat_scl.odb}
netlist=${1:-}
chains=${2:-${FLUSH_CHAINS:-build/scan_stitch/chains.txt}}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$kit/sg13g2_sram/verilog

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

rm -rf "$out"
mkdir -p "$out"
[ -f "$chains" ] || fail "no chain list $chains"

# Netlist from the stitched database
if [ -z "$netlist" ]; then
  [ -f "$database" ] || fail "no stitched database $database"
  netlist=$out/mirbat_scl.v
  printf 'read_db %s\nwrite_verilog %s\n' "$database" "$netlist" > "$out/write_netlist.tcl"
  openroad -exit -no_init "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 \
    || { tail -20 "$out/write_netlist.log"; fail "write_verilog failed"; }
fi
[ -f "$netlist" ] || fail "no netlist $netlist"

# Cell models from Liberty. read_liberty leaves out the clock gate, whose
# model comes from scripts/sim.
read_liberty_log=$out/cells.log
yosys -q -l "$read_liberty_log" \
  -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || { tail -20 "$read_liberty_log"; fail "read_liberty failed"; }

# Exit code 2 is a chain order or clock that differs from the list
order=0
tclsh scripts/sim/scan_flush_prepare.tcl "$netlist" "$chains" "$out" > "$out/prepare.log" 2>&1 || order=$?
cat "$out/prepare.log"
[ "$order" -eq 0 ] || [ "$order" -eq 2 ] || fail "netlist and chain list disagree"

macros=""
for macro in $(grep -o 'RM_IHPSG13_1P_[0-9x]*_c2_bm_bist' "$netlist" | sort -u); do
  macros="$macros $sram/$macro.v"
done
[ -z "$macros" ] || macros="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $macros"

verilator --binary --timing -j 2 --build-jobs 2 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --timescale 1ns/1ps -DFUNCTIONAL --x-initial unique \
  --top-module scan_flush_tb -Mdir "$out/obj" -I"$out" \
  scripts/sim/scan_flush_tb.sv "$out/netlist.v" "$out/cells.v" scripts/sim/sg13g2_slgcp_1.v $macros \
  > "$out/build.log" 2>&1 || { grep -v Warning "$out/build.log" | tail -30; fail "build failed, see $out/build.log"; }

# Two random start states
passed=0
failed=0
for seed in 1 2; do
  log=$out/flush_seed$seed.log
  timeout 1200 "$out/obj/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 || true
  grep '^chain .* length' "$log" | sed "s/^/seed $seed: /" || true
  chains_passed=$(grep -c '^chain .*: PASS$' "$log" || true)
  chains_failed=$(grep -c '^chain .*: FAIL$' "$log" || true)
  if [ "$chains_passed" -ne 8 ] || [ "$chains_failed" -ne 0 ]; then
    chains_failed=$((8 - chains_passed))
    grep -m 5 'gave\|%Error' "$log" || true
  fi
  passed=$((passed + chains_passed))
  failed=$((failed + chains_failed))
done

if [ "$order" -eq 2 ]; then
  echo "chain order or clocks differ from $chains"
  failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
