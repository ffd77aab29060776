#!/usr/bin/env bash
# ============================================================================
# own_checks.sh : the project's own checks on one level's database
# ============================================================================
# scripts/own_checks.sh LEVEL ODB OUTDIR runs each check, then the same check
# on a spoiled copy, which must fail. The IR drop check takes WORKLOAD_MW and
# PARTITION_WORKLOAD_MW from the environment when no sign-off report exists.
# LEVEL_DIR, OWN_PARTITION_DIR and SIGNOFF_SUFFIX name other build folders
# and sign-off runs than build/LEVEL, build/quadrant and build/signoff/quadrant,
# such as an ECO's. SETTINGS_SUFFIX=_111 reads the 111 MHz grade's settings,
# flow/settings/LEVEL_111.tcl, and SDC_DIR its constraints.
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 3 ]; then
  echo "usage: scripts/own_checks.sh LEVEL ODB OUTDIR"
  exit 2
fi
level=$1
odb=$2
outdir=$3

export LEVEL=$level ODB=$odb
export FLOW_LEVEL=$level${SETTINGS_SUFFIX:-}
export BUILD_DIR=${LEVEL_DIR:-${BUILD_ROOT:-build}/$level}
export PARTITION_DIR=${OWN_PARTITION_DIR:-${BUILD_ROOT:-build}/quadrant}
export PARTITION_SIGNOFF=${BUILD_ROOT:-build}/signoff/quadrant${SIGNOFF_SUFFIX:-}
export SDC_DIR=${SDC_DIR:-constraints}
export THREADS=${THREADS:-2}
export QT_QPA_PLATFORM=offscreen
mkdir -p "$outdir/spoiled"

passed=0
failed=0

# The misses that each spoiled copy must show, separated by semicolons
declare -A spoiled_miss=(
  [scan_chains]='^FAIL chain_0 '
  [hold_buffers]='^FAIL hold_buffer_area '
  [clock_tree]='^FAIL 1 clock pins without a clock arrival;^FAIL (latency|skew) '
  [ir_drop]='^FAIL drop_VDD '
)

# Misses that only the top, with its partitions, can show
declare -A spoiled_top_miss=(
  [clock_tree]='^FAIL clock pin slew .* sg13g2_buf_1 at '
)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
for check in scan_chains hold_buffers clock_tree ir_drop; do
  start=$SECONDS
  OUTDIR=$outdir openroad -no_init -exit scripts/$check.tcl >"$outdir/$check.log" 2>&1
  status=$?
  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "=== $check: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $check: FAILED in $((SECONDS - start)) s (log $outdir/$check.log)"
  fi
  grep -E '^(PASS|FAIL) ' "$outdir/$check.log" | grep -v '^PASS chain_[0-9]'
  if [ $check = clock_tree ] && [ -f "$outdir/clock_tree.txt" ]; then
    cat "$outdir/clock_tree.txt"
  fi

  start=$SECONDS
  SPOIL=1 OUTDIR=$outdir/spoiled openroad -no_init -exit scripts/$check.tcl \
    >"$outdir/spoiled/$check.log" 2>&1
  status=$?
  shown=yes
  patterns=${spoiled_miss[$check]}
  if [ "$level" = sparse_conv ] && [ -n "${spoiled_top_miss[$check]:-}" ]; then
    patterns+=";${spoiled_top_miss[$check]}"
  fi
  IFS=';' read -ra misses <<< "$patterns"
  for miss in "${misses[@]}"; do
    grep -qE "$miss" "$outdir/spoiled/$check.log" || shown=no
  done
  if [ $status -ne 0 ] && [ $shown = yes ]; then
    passed=$((passed + 1))
    echo "=== $check on a spoiled copy: failed as it must, in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    echo "=== $check on a spoiled copy: did not show its miss, status $status," \
      "in $((SECONDS - start)) s (log $outdir/spoiled/$check.log)"
  fi
  for miss in "${misses[@]}"; do
    grep -E "$miss" "$outdir/spoiled/$check.log" | sed 's/^/    /'
  done

done

echo "own checks on $level: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
