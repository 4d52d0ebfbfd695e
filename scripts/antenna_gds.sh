#!/bin/bash
# Antenna check on a GDS with a stricter reading of the kit's antenna deck.
#
# Usage: scripts/antenna_gds.sh GDS TOPCELL OUTDIR
#
# The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) lets a
# net whose gate has any diffusion joined to it pass, even when only a higher
# metal joins that diffusion, so it passes most nets that break the rule
# while their upper layers are still missing. The copy written here, at run
# time into OUTDIR, drops that allowance: a net counts as protected only by
# a diode of more than 0.16 um2, and every ratio is checked as if no driver
# were joined. Sign-off's antenna check reads the routed database, not the
# GDS; this one reads what is shipped.
#
# Fails on any marker, on a deck that can't be written, on a KLayout error,
# on a report that is missing or lists no rule, and on a run over 3 hours.

set -u
if [ $# -ne 3 ]; then
  echo "usage: $0 GDS TOPCELL OUTDIR" >&2
  exit 2
fi
gds=$1
top=$2
out=$3
deck_dir=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
threads=${ANTENNA_GDS_THREADS:-4}

fail() {
  echo "antenna-gds: FAIL $*"
  exit 1
}

[ -f "$gds" ] || fail "no GDS $gds"
[ -f "$deck_dir/antenna.drc" ] || fail "no deck $deck_dir/antenna.drc"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out" || fail "can't make $out"
rm -f "$out/antenna.lyrdb" "$out/antenna.log"

# The three edits; each must match exactly once, or the kit's deck has
# changed and the stricter reading can't be trusted
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict_antenna.drc" || fail "can't write the deck"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  count=$(grep -cF "$pattern" "$out/strict_antenna.drc")
  [ "$count" = 1 ] || fail "the deck's edit '$pattern' matched $count lines, not 1"
done

start=$(date +%s)
timeout 3h klayout -b -r "$out/strict_antenna.drc" -rd input="$(readlink -f "$gds")" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/antenna.log" 2>&1
status=$?
minutes=$(( ($(date +%s) - start + 59) / 60 ))
[ $status = 124 ] && fail "time-out after 3 hours (log $out/antenna.log)"
[ $status = 0 ] || { tail -20 "$out/antenna.log"; fail "klayout ended with status $status (log $out/antenna.log)"; }
grep -qi "error" "$out/antenna.log" && { grep -i "error" "$out/antenna.log" | head -5; fail "errors in $out/antenna.log"; }
[ -s "$out/antenna.lyrdb" ] || fail "no report $out/antenna.lyrdb"
rules=$(grep -c "<name>Ant\." "$out/antenna.lyrdb")
[ "$rules" -gt 0 ] || fail "the report lists no antenna rule"
markers=$(grep -c "<item>" "$out/antenna.lyrdb")
if [ "$markers" -gt 0 ]; then
  echo "antenna-gds: markers by rule:"
  grep -A3 "<item>" "$out/antenna.lyrdb" | grep -o "<category>[^<]*" | sed 's/<category>//' | sort | uniq -c
  fail "$markers markers in $gds (report $out/antenna.lyrdb)"
fi
echo "antenna-gds: $gds: no marker under the stricter antenna deck ($rules rules, $minutes min on $threads threads)"
