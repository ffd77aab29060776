#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unbounded equivalence proof of the issue head mutant
# ============================================================================
# usage: run.sh [OUTDIR]
set -uo pipefail

script_name=mutant_proof
started=$SECONDS
repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$repository/scripts/mutant_proof
out_dir=${1:-$repository/build/mutant_proof}
time_limit=${TIME_LIMIT:-900}
depth=${DEPTH:-20}
solver=${SOLVER:-yices}

fail() {
  echo "$script_name: FAIL: $*"
  echo "$script_name: FAIL in $((SECONDS - started)) s"
  exit 1
}

# Replace one whole line, which must occur exactly once
substitute() {
  local file=$1 old=$2 new=$3 count
  count=$(grep -cxF -- "$old" "$file")
  [ "$count" = 1 ] || fail "$(basename "$file"): line '$old' found $count times, not once"
  OLD=$old NEW=$new awk '$0 == ENVIRON["OLD"] { print ENVIRON["NEW"]; next } { print }' \
    "$file" >"$file.tmp" && mv "$file.tmp" "$file" || fail "cannot rewrite $file"
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
case "$solver" in
  yices) command -v yices-smt2 >/dev/null || fail "yices-smt2 is not installed" ;;
  z3)    command -v z3 >/dev/null || fail "z3 is not installed" ;;
  *)     fail "SOLVER must be yices or z3, not $solver" ;;
esac

# The quadrant's value is 3
channel_units=${CHANNEL_UNITS:-3}
case "$channel_units" in
  3|4|5|6) ;;
  *) fail "CHANNEL_UNITS must be 3 to 6, not $channel_units" ;;
esac

source_file=${SOURCE:-$repository/rtl/quadrant/quadrant_issue.v}
miter_file=$here/quadrant_issue_miter.sv
for file in "$source_file" "$miter_file"; do
  [ -r "$file" ] || fail "$file is missing"
done

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -rf "$out_dir/proof" "$out_dir"/*.v "$out_dir"/*.sv "$out_dir/proof.sby" "$out_dir/sby.log"

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# The module instantiates nothing. The proof's hierarchy check fails if a
# later version does.

# SPOIL=1 sets '!issued' stuck at 0 instead, which is not equivalent
mutant_line="    assign head = held && 1'b1;"
if [ "${SPOIL:-0}" = 1 ]; then
  mutant_line="    assign head = held && 1'b0;"
fi

for copy in original mutant; do
  file=$out_dir/quadrant_issue_$copy.v
  cp "$source_file" "$file" || fail "cannot copy $source_file"
  substitute "$file" "module quadrant_issue #(" "module quadrant_issue_$copy #("
  substitute "$file" "    input  wire        rst_n," \
"    input  wire        rst_n,
    output wire [68:0] probe_state,"
  substitute "$file" "endmodule" \
"    assign probe_state = {held, issued, item_busy, item_last, item_slot, started, due_hit,
                          clearing, due, pointer, sweep, burst, clear_pointer};

endmodule"
done
substitute "$out_dir/quadrant_issue_mutant.v" "    assign head = held && !issued;" "$mutant_line"
cp "$miter_file" "$out_dir/" || fail "cannot copy $miter_file"
echo "$script_name: mutant line: ${mutant_line#    }"

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
# FREE_INPUTS=1 drops the issue register, NO_INVARIANT=1 the invariant
defines=""
[ "${FREE_INPUTS:-0}" = 1 ] && defines="$defines -DFREE_INPUTS"
[ "${NO_INVARIANT:-0}" = 1 ] && defines="$defines -DNO_INVARIANT"

cat >"$out_dir/proof.sby" <<EOF
[options]
mode prove
depth $depth
timeout $time_limit

[engines]
smtbmc $solver

[script]
read_verilog -sv -formal$defines quadrant_issue_miter.sv
read_verilog -formal quadrant_issue_original.v
read_verilog -formal quadrant_issue_mutant.v
chparam -set CHANNEL_UNITS $channel_units quadrant_issue_miter
hierarchy -check -top quadrant_issue_miter
prep -top quadrant_issue_miter

[files]
$out_dir/quadrant_issue_miter.sv
$out_dir/quadrant_issue_original.v
$out_dir/quadrant_issue_mutant.v
EOF

(cd "$out_dir" && timeout $((time_limit + 60)) sby -f -d proof proof.sby) >"$out_dir/sby.log" 2>&1
status=$?
grep -E 'summary|DONE|ERROR|Assert failed' "$out_dir/sby.log" | sed "s/^/$script_name: /"
[ "$status" = 0 ] || fail "sby exited with $status"
grep -qx 'PASS.*' "$out_dir/proof/status" 2>/dev/null || fail "sby status is not PASS"
grep -q 'DONE (PASS, rc=0)' "$out_dir/sby.log" || fail "sby log holds no DONE (PASS, rc=0)"
for step in basecase induction; do
  grep -q "engine_0.$step: finished (returncode=0)" "$out_dir/sby.log" || fail "$step did not finish"
  grep -q "returned pass for $step" "$out_dir/sby.log" || fail "$step did not pass"
done

echo "$script_name: PASS in $((SECONDS - started)) s"
