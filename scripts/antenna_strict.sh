#!/bin/bash
# Stricter antenna check of a GDS, outside sign-off.
# usage: scripts/antenna_strict.sh GDS TOPCELL OUTDIR THREADS
#
# The kit's antenna deck counts a gate's protection from any diffusion on its net, also where only a higher
# metal joins the driver to the gate, so a long lower-metal run into a hardened block's input can pass it. The
# deck is copied into OUTDIR at run time with three edits (the sign-off manual's 'closing' notes, ihp-sg13g2):
# a net's ratio at a layer is waived only where a diode of over 0.16 um2 is joined at that layer or below. The
# copy lives in the build folder; no file of the kit is kept in the repository. The report is then read by
# scripts/antenna_strict_report.py: a gate over the ratio of 220 fails, gates over the kit's 200 are listed.
set -euo pipefail
[ $# -eq 4 ] || { echo "usage: $0 GDS TOPCELL OUTDIR THREADS"; exit 2; }
gds=$1; top=$2; out=$3; threads=$4
[ -f "$gds" ] || { echo "antenna_strict: FAIL, no GDS at $gds"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "antenna_strict: FAIL, PDK_ROOT is not set"; exit 1; }
command -v klayout >/dev/null || { echo "antenna_strict: FAIL, klayout is not installed"; exit 1; }
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || { echo "antenna_strict: FAIL, no antenna deck at $decks"; exit 1; }
mkdir -p "$out"
# klayout's report() reads a relative path against the deck's folder, not the working directory
gds=$(realpath "$gds"); out=$(realpath "$out")
rm -f "$out/antenna.lyrdb" "$out/strict.log"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
# each edit must have taken, or the copy is the kit's own deck
changed=$(diff "$decks/antenna.drc" "$out/strict.drc" | grep -c '^>' || true)
grep -q '"d" => diode' "$out/strict.drc" && grep -q 'area(d) > 0.16 ? 0 : area(' "$out/strict.drc" \
  || { echo "antenna_strict: FAIL, the deck's text has changed and the edits did not apply ($changed lines changed)"; exit 1; }
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/strict.log" 2>&1 \
  || { tail -20 "$out/strict.log"; echo "antenna_strict: FAIL, klayout stopped"; exit 1; }
grep -q "Executing rule Ant.i" "$out/strict.log" || { echo "antenna_strict: FAIL, the deck did not reach its last rule"; exit 1; }
[ -f "$out/antenna.lyrdb" ] || { echo "antenna_strict: FAIL, klayout wrote no report at $out/antenna.lyrdb"; exit 1; }
python3 scripts/antenna_strict_report.py "$out/antenna.lyrdb" | tee "$out/report.txt"
exit "${PIPESTATUS[0]}"
