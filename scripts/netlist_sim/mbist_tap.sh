#!/usr/bin/env bash
# ============================================================================
# mbist_tap.sh
# MBIST run and read through the TAP on the chip netlist
# ============================================================================
set -uo pipefail

script_name=mbist_tap
# The final netlists at 57db91a took 549 s with the kit's full cell models,
# and the limit keeps headroom over that.
time_limit=900
summary_lines=()
source "$(dirname "${BASH_SOURCE[0]}")/sim_common.sh"

# Target of the run with a fault injected, by its inject code
inject=${INJECT:-1}
case "$inject" in
  1|2|3|4|5|6) ;;
  *) echo "$script_name: INJECT must be 1 to 6, not $inject" >&2; exit 2 ;;
esac

read_arguments "$@"
find_tools
find_models
prepare_netlists
build_delay_module
compile_bench mbist_tap_tb.v mbist_tap_tb

# ----------------------------------------------------------------------------
# Runs, side by side
# ----------------------------------------------------------------------------
# SPOIL=1 expects a wrong IDCODE, which must make both runs fail
spoil=()
if [ "${SPOIL:-0}" = 1 ]; then
  spoil=(+spoil)
  note "SPOIL=1: IDCODE expected with bit 8 flipped"
fi
start_run mbist_tap_tb "$out_dir/clean.log" +run=clean "${spoil[@]}"
start_run mbist_tap_tb "$out_dir/inject.log" +run=inject +inject="$inject" "${spoil[@]}"
wait_runs
rm -f "$out_dir/mbist_tap_tb.vvp"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=PASS
[ "$run_failed" -eq 0 ] || verdict=FAIL
for log in "$out_dir/clean.log" "$out_dir/inject.log"; do
  while IFS= read -r line; do
    note "$(basename "$log" .log): $line"
  done < <(grep -E '(MISS|clock-to-Q|MBIST status|IDCODE|one-bit|^run .*done read|^checks )' "$log" | sed 's/^ *//')
  if ! grep -q '^MBIST_TAP PASS$' "$log"; then
    grep -q '^MBIST_TAP FAIL$' "$log" || note "FAIL: no verdict in $log"
    verdict=FAIL
  fi
done
finish $verdict
