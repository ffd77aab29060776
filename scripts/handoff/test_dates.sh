#!/usr/bin/env bash
# ============================================================================
# test_dates.sh : dates.py on small layouts, parasitics and spoiled copies
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${KLAYOUT_PY:-${PYTHON_EXE:-python3}}
dates="$python $root/scripts/handoff/dates.py"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
passed=0
failed=0

expect() {
  local name=$1 expected=$2
  shift 2
  "$@" > "$name.log" 2>&1
  local status=$?
  if [ "$status" = "$expected" ]; then
    echo "=== $name: exit $status as expected: $(tail -n 1 "$name.log")"
    passed=$((passed + 1))
  else
    echo "=== $name: exit $status, expected $expected"
    cat "$name.log"
    failed=$((failed + 1))
  fi
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The same layout is streamed twice by KLayout, a second apart, as the flow's
# GDS step writes it, so the two files differ in their dates only.
cat > layout.py <<'EOF'
import sys
import klayout.db as db
layout = db.Layout()
top = layout.create_cell("TOP")
child = layout.create_cell("CHILD")
child.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 480, 420))
top.insert(db.CellInstArray(child.cell_index(), db.Trans(1000, 0)))
top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 2000, 2000))
if len(sys.argv) > 2:
    top.shapes(layout.layer(10, 0)).insert(db.Box(0, 0, 3000, 10))
layout.write(sys.argv[1])
EOF
$python layout.py first.gds && sleep 1.1 && $python layout.py second.gds && $python layout.py other.gds wider
spef() {
  printf '*SPEF "IEEE 1481-1998"\n*DESIGN "quadrant"\n*DATE "%s"\n*VENDOR "x"\n' "$1"
  printf '*DIVIDER /\n*T_UNIT 1 NS\n\n*NAME_MAP\n*1 n1\n\n*D_NET *1 0.01\n*CONN\n*I u1:A I\n*END\n'
}
spef "Wed Dec 23 09:00:00 2026" > first.spef
spef "Wed Dec 23 10:30:00 2026" > second.spef
cmp -s first.gds second.gds && { echo "test_dates: KLayout wrote equal files a second apart"; exit 1; }

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
same_digest() { [ "$(sha256sum < "$1")" = "$(sha256sum < "$2")" ] && echo "same SHA-256"; }

expect gds_written     0 $dates write first.gds first_fixed.gds
expect gds_rewritten   0 $dates write second.gds second_fixed.gds
expect gds_repeatable  0 same_digest first_fixed.gds second_fixed.gds
expect gds_checked     0 $dates check second.gds first_fixed.gds
expect spef_written    0 $dates write first.spef first_fixed.spef
expect spef_rewritten  0 $dates write second.spef second_fixed.spef
expect spef_repeatable 0 same_digest first_fixed.spef second_fixed.spef
expect spef_checked    0 $dates check second.spef first_fixed.spef

# Spoiled copies and sources
expect gds_copied_raw     1 $dates check first.gds first.gds
expect gds_cell_dated     1 bash -c "cp first_fixed.gds cell_dated.gds &&
  $python -c \"
import struct
data = bytearray(open('cell_dated.gds', 'rb').read())
position = 0
while struct.unpack_from('>HH', data, position)[1] != 0x0502:
    position += struct.unpack_from('>H', data, position)[0]
data[position + 4:position + 6] = struct.pack('>h', 2026)
open('cell_dated.gds', 'wb').write(data)
\" && $dates check first.gds cell_dated.gds"
expect gds_other_layout   1 $dates check other.gds first_fixed.gds
expect gds_cut            1 bash -c "head -c 100 first.gds > cut.gds && $dates write cut.gds cut_fixed.gds"
expect spef_copied_raw    1 $dates check first.spef first.spef
expect spef_other_nets    1 bash -c "sed 's/0.01/0.02/' first.spef > other.spef && $dates check other.spef first_fixed.spef"
expect spef_undated       1 bash -c "grep -v '^\*DATE' first.spef > undated.spef && $dates write undated.spef undated_fixed.spef"
expect spef_dated_twice   1 bash -c "sed '3p' first.spef > twice.spef && $dates write twice.spef twice_fixed.spef"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
