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

# ----------------------------------------------------------------------------
# Sequences
# ----------------------------------------------------------------------------
# The tester's sequence is tests/cases/mbist.svf. The specification's tables
# are written from it, and must match it.
repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
svf_tool=$repository/scripts/mbist/svf.py
sequence=$repository/tests/cases/mbist.svf
PYTHON=${PYTHON:-python3}
[ -r "$sequence" ] || fail "sequence $sequence is missing"
"$PYTHON" "$svf_tool" check "$sequence" "$repository/doc/mbist_sequence.txt" >"$out_dir/document.log" 2>&1 \
  || fail "$(tail -n 1 "$out_dir/document.log")"
note "document tables match $(basename "$sequence")"

# SPOIL=1 expects a wrong IDCODE, which must make both runs fail
if [ "${SPOIL:-0}" = 1 ]; then
  sed -e 's/(3C15CE0001)/(3C15CE0101)/' -e 's/(15CE0001)/(15CE0101)/' "$sequence" >"$out_dir/spoiled.svf"
  cmp -s "$sequence" "$out_dir/spoiled.svf" && fail "SPOIL=1 found no IDCODE to spoil"
  sequence=$out_dir/spoiled.svf
  note "SPOIL=1: IDCODE expected with bit 8 flipped"
fi
cp "$sequence" "$out_dir/clean.svf"
"$PYTHON" "$svf_tool" inject "$sequence" "$out_dir/inject.svf" --inject "$inject" >"$out_dir/vectors.log" 2>&1 \
  || fail "no fault injection sequence, see $out_dir/vectors.log"
for run in clean inject; do
  "$PYTHON" "$svf_tool" vectors "$out_dir/$run.svf" "$out_dir/$run.hex" >>"$out_dir/vectors.log" 2>&1 \
    || fail "no vectors from $run.svf, see $out_dir/vectors.log"
  note "$run.svf: $(tail -n 1 "$out_dir/vectors.log")"
done

# The run is timed on the done flop inside the netlist
done_flop=$(grep -o '^ *sg13g2_[a-z0-9_]* \\u_mbist\.done_reg ' "$top_netlist" | awk '{ print $2 }')
[ -n "$done_flop" ] || fail "no u_mbist.done_reg in $top_netlist to time the run"
printf '    assign done_probe = dut.%s .Q;\n' "$done_flop" >"$out_dir/done_probe.vh"

build_delay_module
compile_bench mbist_tap_tb.v mbist_tap_tb

# ----------------------------------------------------------------------------
# Runs, side by side
# ----------------------------------------------------------------------------
for run in clean inject; do
  start_run mbist_tap_tb "$out_dir/$run.log" +run=$run +vectors="$out_dir/$run.hex" \
    +vector_count="$(wc -l <"$out_dir/$run.hex")"
done
wait_runs
rm -f "$out_dir/mbist_tap_tb.vvp"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=PASS
[ "$run_failed" -eq 0 ] || verdict=FAIL
for run in clean inject; do
  log=$out_dir/$run.log
  while IFS= read -r line; do
    note "$run: $line"
  done < <(grep -E '(MISS|clock-to-Q|MBIST|tdo bits|tdo_en samples|^checks )' "$log" | sed 's/^ *//' | head -n 30)

  # Statements of the first wrong tdo and tdo_en bits
  while read -r vector; do
    note "$run: vector $vector lies in $(awk -v vector="$vector" \
      '$1 <= vector && vector < $1 + $2 { $1 = ""; $2 = ""; sub(/^  /, ""); print }' "$out_dir/$run.hex.map")"
  done < <(grep -o 'MISS  vector [0-9]*' "$log" | awk '{ print $3 }' | head -n 5)

  # Every compare bit of the vectors must have been compared
  expected=$(grep -c '[89a-f]$' "$out_dir/$run.hex")
  grep -q "^run $run: $expected tdo bits compared" "$log" \
    || { note "FAIL: $run compared other than the $expected tdo bits of its vectors"; verdict=FAIL; }
  expected=$(wc -l <"$out_dir/$run.hex")
  grep -q "^run $run: $expected tdo_en samples" "$log" \
    || { note "FAIL: $run sampled tdo_en other than once in each of its $expected vectors"; verdict=FAIL; }
  if ! grep -q '^MBIST_TAP PASS$' "$log"; then
    grep -q '^MBIST_TAP FAIL$' "$log" || note "FAIL: no verdict in $log"
    verdict=FAIL
  fi
done
finish $verdict
