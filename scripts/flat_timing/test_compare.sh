#!/usr/bin/env bash
# ============================================================================
# test_compare.sh : compare.py on passing cases and spoiled copies
# ============================================================================

set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cases=$root/tests/cases/flat_compare
level=quadrant
corners="slow fast"
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Each case copies the sessions of the current level, spoils them with a
# command, and expects an exit status from compare.py.
check() {
  local name=$1 expected=$2 spoil=$3
  rm -rf "$work/$name"
  cp -r "$cases" "$work/$name"
  (cd "$work/$name" && eval "$spoil")
  python3 "$root/scripts/flat_timing/compare.py" --level $level --corners "$corners" "$work/$name" 0.05 func \
    > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" = "$expected" ]; then
    echo "=== $name: exit $status as expected: $(grep -E "^func" "$work/$name.log" | awk "{print \$2, \$11, \$12, \$13, \$14, \$15}" | paste -sd";")"
    passed=$((passed + 1))
  else
    echo "=== $name: exit $status, expected $expected"
    cat "$work/$name.log"
    failed=$((failed + 1))
  fi
}

check within_margin    0 ":"
check hold_over_margin 1 "sed -i 's/\t0.3800\t/\t0.4600\t/' func_fast_view/pins.tsv"
check untimed_in_view  1 "sed -i 's/\t6.2000\t2.3000\t/\t-\t2.3000\t/' func_slow_view/pins.tsv"
check missing_table    1 "rm func_slow_view/pins.tsv"
check unparsed_line    1 "sed -i 's/\t1$//' func_fast_flat/pins.tsv"
check unparsed_slack   1 "sed -i 's/7.6000/7,6/' func_slow_flat/pins.tsv"
check missing_pin      1 "sed -i '/readout_credit/d' func_slow_view/pins.tsv"
check incomplete       1 "sed -i '/^complete/d' func_fast_view/summary.txt"
check session_crashed  1 "echo '1 3' > func_slow_flat/status"
check view_of_shift     1 "sed -i 's/quadrant_func_fast.lib/quadrant_shift_fast.lib/' func_fast_view/summary.txt"
check no_view_named    1 "sed -i '/^view /d' func_slow_view/summary.txt"

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------
# The typical sessions are the slow ones renamed, which the summaries must
# then call typ.
corners="slow typ fast"
typ_copy="cp -r func_slow_flat func_typ_flat && cp -r func_slow_view func_typ_view \
  && sed -i 's/^corner .*/corner             typ_1p20V_25C/' func_typ_*/summary.txt \
  && sed -i 's/quadrant_func_slow.lib/quadrant_func_typ.lib/' func_typ_view/summary.txt"
check typ_within_margin 0 "$typ_copy"
check typ_sessions_missing 1 ":"
check typ_view_missing 1 "$typ_copy && rm -r func_typ_view"
check typ_hold_over_margin 1 "$typ_copy && sed -i 's/\t0.3800\t/\t0.4600\t/' func_typ_view/pins.tsv"
check typ_flat_at_slow 1 "$typ_copy && sed -i 's/^corner .*/corner             slow_1p08V_125C/' func_typ_flat/summary.txt"
check typ_view_of_slow 1 "$typ_copy && sed -i 's/quadrant_func_typ.lib/quadrant_func_slow.lib/' func_typ_view/summary.txt"
corners="slow fast"

# ----------------------------------------------------------------------------
# Top ports on the top's own views
# ----------------------------------------------------------------------------
cases=$root/tests/cases/flat_compare_top
level=sparse_conv
check top_within_margin     0 ":"
check top_reset_latency     1 "sed -i 's/^rst_n\tinput\t6.8400/rst_n\tinput\t8.8656/' func_slow_view/pins.tsv"
check top_output_hold       1 "sed -i 's/\t0.7400\t/\t0.6800\t/' func_fast_view/pins.tsv"
check top_untimed_in_view   1 "sed -i 's/^scan_out\[0\]\toutput\t-/scan_out[0]\toutput\t4.1000/' func_fast_view/pins.tsv"
check top_missing_port      1 "sed -i '/^feature_valid/d' func_slow_view/pins.tsv"
check top_partition_table   1 "cp $root/tests/cases/flat_compare/func_slow_flat/pins.tsv func_slow_flat/"
check top_partition_view    1 "sed -i 's/sparse_conv_func_fast.lib/quadrant_func_fast.lib/' func_fast_view/summary.txt"
check top_session_crashed   1 "echo '124 3600' > func_slow_view/status"

echo "$passed passed, $failed failed"
[ $failed = 0 ]
