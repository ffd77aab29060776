#!/usr/bin/env bash
# ============================================================================
# run.sh : the TopMetal2 wide-line space rule on one GDS
# ============================================================================
# scripts/tm2_wide_space/run.sh GDS CELL OUTDIR runs wide_space.drc on the
# layout's cell CELL and prints one line a marker, then a verdict. It exits 1
# on any marker, and also when KLayout fails or its report is missing or
# can't be read. SPOIL=1 checks a copy of the layout instead whose own
# TopMetal2 is grown by 0.5 um a side (spoil.py), where a 5.0 um space becomes
# 4.0 um, and must then fail.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)

if [ $# -ne 3 ]; then
  echo "usage: scripts/tm2_wide_space/run.sh GDS CELL OUTDIR"
  exit 2
fi
gds=$1
cell=$2
outdir=$3
rules=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json

for file in "$gds" "$rules"; do
  if [ ! -f "$file" ]; then
    echo "FAIL missing file $file"
    exit 1
  fi
done
mkdir -p "$outdir"
# KLayout takes a relative report path from the layout's folder
gds=$(realpath "$gds")
outdir=$(realpath "$outdir")
rm -f "$outdir/wide_space.lyrdb"
if [ "${SPOIL:-0}" = 1 ]; then
  if ! "${PYTHON_EXE:-python3}" "$here/spoil.py" "$gds" "$cell" "$outdir/spoiled.gds"; then
    echo "FAIL spoiled copy not written"
    exit 1
  fi
  gds=$outdir/spoiled.gds
fi

klayout -b -r "$here/wide_space.drc" -rd input="$gds" -rd top_cell="$cell" \
  -rd report="$outdir/wide_space.lyrdb" -rd rules="$rules" >"$outdir/klayout.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  echo "FAIL klayout exited with $status (log $outdir/klayout.log)"
  exit 1
fi
python3 "$here/summarize.py" "$outdir/wide_space.lyrdb" TM2.bR
