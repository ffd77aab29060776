#!/usr/bin/env bash
# ============================================================================
# run.sh : stricter copy of the kit's antenna deck on a GDS
# ============================================================================
# scripts/strict_antenna/run.sh GDS TOPCELL OUTDIR writes OUTDIR/strict_antenna.txt
# and the deck's report and log beside it. THREADS (4), TIME_LIMIT (3600 s) and
# LIMIT (220) come from the environment. SPOIL=1 runs the deck on a probe GDS
# that it draws instead, whose gates at x 1 and x 41 um must fail.
set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -ne 3 ]; then
  sed -n '5,8p' "$0" >&2
  exit 2
fi
gds=$1
top_cell=$2
outdir=$3
threads=${THREADS:-4}
time_limit=${TIME_LIMIT:-3600}
limit=${LIMIT:-220}
python=${PYTHON_EXE:-python3}

mkdir -p "$outdir" || exit 1
outdir=$(cd "$outdir" && pwd)
summary=$outdir/strict_antenna.txt
report=$outdir/strict_antenna.lyrdb
log=$outdir/strict_antenna.log
rm -f "$summary" "$report" "$log"

fail() {
  echo "FAIL strict_antenna            $*" | tee -a "$summary"
  exit 1
}

command -v klayout >/dev/null || fail "klayout is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -r "$deck_dir/antenna.drc" ] || fail "no kit deck $deck_dir/antenna.drc"

# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------
# The copy counts a layer's metal only while no diffusion is joined up to that
# layer, and it drops the diode flag, so every net falls under Ant.b. Each of
# the three edits must have taken, else the copy is the kit's deck again.
work=$(mktemp -d "${TMPDIR:-/tmp}/strict_antenna.XXXXXX") || fail "no temporary folder"
trap 'rm -rf "$work"' EXIT
deck=$work/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$deck" || fail "sed failed"
grep -q "put('has_diode', 0)" "$deck" &&
  grep -q '{ "d" => diode, var => ' "$deck" &&
  grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" &&
  grep -q "^script_dir = '$deck_dir'" "$deck" ||
  fail "the kit's antenna.drc no longer takes the edits"

# ----------------------------------------------------------------------------
# Probe for the spoiled run
# ----------------------------------------------------------------------------
# Four gates of 0.5 um2, each with a Metal1 wire 0.5 um wide: 240 um, 210 um,
# 240 um with its driver's diffusion joined on Metal2 (the kit's deck passes
# that one), and 100 um. Ratios 240, 210, 240 and 100.
if [ "${SPOIL:-0}" = 1 ]; then
  gds=$outdir/probe.gds
  top_cell=antenna_probe
  echo "strict antenna: SPOIL=1, probe $gds"
  "$python" - "$gds" <<'EOF' || fail "probe GDS not written"
import sys
import klayout.db as db

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_probe")
activ, poly, contact, metal1, via1, metal2 = (layout.layer(number, 0) for number in (1, 5, 6, 8, 19, 10))

def rectangle(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(db.DBox(x1, y1, x2, y2))

def probe(x, length, driver_on_metal2=False):
    rectangle(activ, x, 0, x + 2, 1)
    rectangle(poly, x + 0.75, -0.3, x + 1.25, 2.0)
    rectangle(contact, x + 0.92, 1.6, x + 1.08, 1.76)
    rectangle(metal1, x + 0.75, 1.5, x + 1.25, 1.5 + length)
    if driver_on_metal2:
        end = 1.5 + length
        rectangle(activ, x + 5, end - 2, x + 7, end - 1)
        rectangle(contact, x + 5.92, end - 1.58, x + 6.08, end - 1.42)
        rectangle(metal1, x + 5.75, end - 1.75, x + 6.25, end - 0.75)
        for via_x in (x + 1, x + 6):
            rectangle(via1, via_x - 0.095, end - 1.095, via_x + 0.095, end - 0.905)
        rectangle(metal2, x + 0.8, end - 1.2, x + 6.2, end - 0.8)

probe(0, 240)
probe(20, 210)
probe(40, 240, driver_on_metal2=True)
probe(60, 100)
layout.write(sys.argv[1])
EOF
fi
[ -r "$gds" ] || fail "no GDS $gds"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
echo "strict antenna: $gds, top cell $top_cell, $threads threads, at most $time_limit s"
start=$SECONDS
timeout -k 60 "$time_limit" klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" \
  -rd report="$report" -rd threads="$threads" > "$log" 2>&1
status=$?
elapsed=$((SECONDS - start))
[ $status -eq 124 ] && fail "timed out after $time_limit s, log $log"
[ $status -eq 0 ] || fail "klayout exit $status after $elapsed s, log $log"
grep -q "Executing rule Ant.i" "$log" || fail "the deck stopped before its last rule, log $log"

# klayout exits 0 when the report cannot be written, with only an ERROR line.
grep -q '^ERROR' "$log" && fail "klayout reported an error, log $log"
grep -q "will use $threads thread" "$log" || fail "the deck did not take $threads threads, log $log"
[ -s "$report" ] || fail "no report after $elapsed s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
echo "PASS strict_antenna_run        $elapsed s on $threads threads, $(basename "$gds") top cell $top_cell" > "$summary"
"$python" scripts/strict_antenna/summarize.py "$report" "$limit" >> "$summary" 2>"$outdir/summarize.log"
status=$?
if [ $status -gt 1 ]; then
  echo "FAIL strict_antenna            the summary stopped (exit $status), log $outdir/summarize.log" >> "$summary"
fi
cat "$summary"
exit $status
