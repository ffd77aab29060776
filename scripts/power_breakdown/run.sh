#!/usr/bin/env bash
# ============================================================================
# run.sh : workload power breakdown of both levels of a release
# ============================================================================
# Usage: run.sh SIGNOFF_OUT SUFFIX OUT_DIR
#   SUFFIX is a release's level suffix (_eco1, _111, _lp), or - for none.
set -uo pipefail
signoff_out=$1
suffix=${2/#-/}
out=$3
here=$(cd "$(dirname "$0")" && pwd)
mkdir -p "$out"
status=0

for level in quadrant sparse_conv; do
  name=$level$suffix
  if ! SIGNOFF_RUN=$signoff_out/$name OUT=$out/$name \
      openroad -no_init -exit "$here/breakdown.tcl" > "$out/$name.log" 2>&1 \
      || ! grep -q "^BREAKDOWN FINISHED" "$out/$name.log"; then
    echo "=== power breakdown $name: FAILED (log $out/$name.log)"
    status=1
    continue
  fi
  reports=("$signoff_out/$name/report.json")
  [ $level = sparse_conv ] && reports+=("$signoff_out/quadrant$suffix/report.json")
  if python3 "$here/breakdown.py" "$out/$name" "$name" "${reports[@]}" > "$out/$name.txt" 2>&1; then
    echo "=== power breakdown $name: $(sed -n 's/^total *[0-9.]* *[0-9.]* *[0-9.]* *\([0-9.]*\)$/\1/p' "$out/$name.txt") mW, parts add up to sign-off's figure"
  else
    echo "=== power breakdown $name: FAILED"
    cat "$out/$name.txt"
    status=1
  fi
done
exit $status
