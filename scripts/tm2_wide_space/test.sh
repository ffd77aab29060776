#!/usr/bin/env bash
# ============================================================================
# test.sh : the TopMetal2 wide-line space check on drawn cases
# ============================================================================
# Draws each case (draw_cases.py), runs run.sh on it and expects its marker
# count and exit status, also with relative paths and in the spoiled mode;
# then expects a failure for a cell that the layout lacks and for a report that
# can't be read.
set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

verdict() {
  local name=$1 ok=$2 detail=$3
  if [ "$ok" = yes ]; then
    echo "=== $name: as expected, $detail"
    passed=$((passed + 1))
  else
    echo "=== $name: NOT as expected, $detail"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

if ! "${PYTHON_EXE:-python3}" "$here/draw_cases.py" "$work"; then
  echo "cases not drawn"
  exit 1
fi
while read -r name markers; do
  "$here/run.sh" "$work/$name.gds" case "$work/$name" >"$work/$name.log" 2>&1
  status=$?
  found=$(sed -n 's/^\(PASS\|FAIL\) TM2.bR \([0-9]*\)$/\2/p' "$work/$name.log")
  expected=$([ "$markers" -eq 0 ] && echo 0 || echo 1)
  ok=$([ "$found" = "$markers" ] && [ "$status" -eq "$expected" ] && echo yes || echo no)
  verdict "$name" $ok "exit $status, $found of $markers markers"
done <"$work/cases.txt"

mkdir -p "$work/layouts"
cp "$work/bands_4um_apart.gds" "$work/layouts/"
(cd "$work" && "$here/run.sh" layouts/bands_4um_apart.gds case relative) >"$work/relative_paths.log" 2>&1
status=$?
found=$(sed -n 's/^FAIL TM2.bR \([0-9]*\)$/\1/p' "$work/relative_paths.log")
verdict relative_paths $([ $status -eq 1 ] && [ "$found" = 1 ] && echo yes || echo no) \
  "exit $status, ${found:-no} markers of 1"

SPOIL=1 "$here/run.sh" "$work/bands_5um_apart.gds" case "$work/spoiled" >"$work/spoiled.log" 2>&1
status=$?
found=$(sed -n 's/^FAIL TM2.bR \([0-9]*\)$/\1/p' "$work/spoiled.log")
verdict spoiled $([ $status -eq 1 ] && [ "$found" = 1 ] && echo yes || echo no) \
  "exit $status, ${found:-no} markers of 1 on bands_5um_apart grown by 0.5 um"

"$here/run.sh" "$work/bands_5um_apart.gds" no_such_cell "$work/no_cell" >"$work/no_cell.log" 2>&1
status=$?
verdict no_cell $([ $status -eq 1 ] && echo yes || echo no) "exit $status"

printf '<report-database>\n<items>\n' >"$work/cut.lyrdb"
python3 "$here/summarize.py" "$work/cut.lyrdb" TM2.bR >"$work/cut_report.log" 2>&1
status=$?
verdict cut_report $([ $status -eq 1 ] && echo yes || echo no) "exit $status"

echo "wide-line space cases: $passed as expected, $failed not"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
