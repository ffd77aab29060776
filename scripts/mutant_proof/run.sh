#!/usr/bin/env bash
# ============================================================================
# run.sh
# Unbounded proofs of the top's surviving mutants
# ============================================================================
# usage: [MUTANT=issue|mbist|bank] run.sh [OUTDIR]
set -uo pipefail

script_name=mutant_proof
started=$SECONDS
repository=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
here=$repository/scripts/mutant_proof
mutant=${MUTANT:-issue}
time_limit=${TIME_LIMIT:-900}
solver=${SOLVER:-yices}

fail() {
  echo "$script_name: FAIL: $*"
  echo "$script_name: FAIL in $((SECONDS - started)) s"
  exit 1
}

# Replace one whole line, or a run of whole lines, which must occur exactly once
substitute() {
  local file=$1 old=$2 new=$3 count
  count=$(OLD=$old awk '
    BEGIN { size = split(ENVIRON["OLD"], want, "\n") }
    { line[NR] = $0 }
    END {
      found = 0
      for (i = 1; i + size - 1 <= NR; i++) {
        for (j = 1; j <= size && line[i + j - 1] == want[j]; j++) { }
        if (j > size) found++
      }
      print found
    }' "$file")
  [ "$count" = 1 ] || fail "$(basename "$file"): line '${old%%$'\n'*}' found $count times, not once"
  OLD=$old NEW=$new awk '
    BEGIN { size = split(ENVIRON["OLD"], want, "\n") }
    { line[NR] = $0 }
    END {
      for (i = 1; i <= NR; i++) {
        for (j = 1; j <= size && i + j - 1 <= NR && line[i + j - 1] == want[j]; j++) { }
        if (j > size) { print ENVIRON["NEW"]; i += size - 1 } else print line[i]
      }
    }' "$file" >"$file.tmp" && mv "$file.tmp" "$file" || fail "cannot rewrite $file"
}

# Copy a module under a new name
copy_module() {
  local source=$1 name=$2 copy=$3 file=$out_dir/${2}_$3.v
  cp "$source" "$file" || fail "cannot copy $source"
  substitute "$file" "module $name #(" "module ${name}_$copy #("
}

# ----------------------------------------------------------------------------
# Tools and inputs
# ----------------------------------------------------------------------------
for tool in sby yosys yosys-smtbmc yosys-abc timeout; do
  command -v "$tool" >/dev/null || fail "$tool is not installed"
done
case "$solver" in
  yices) command -v yices-smt2 >/dev/null || fail "yices-smt2 is not installed" ;;
  z3)    command -v z3 >/dev/null || fail "z3 is not installed" ;;
  *)     fail "SOLVER must be yices or z3, not $solver" ;;
esac

case "$mutant" in
  issue)
    out_dir=${1:-$repository/build/mutant_proof}
    depth=${DEPTH:-20}
    source_files=("${SOURCE:-$repository/rtl/quadrant/quadrant_issue.v}")
    miter=quadrant_issue_miter
    ;;
  mbist)
    out_dir=${1:-$repository/build/mutant_proof_mbist}
    depth=${DEPTH:-16}
    source_files=("${SOURCE:-$repository/rtl/top/mbist_controller.v}" "$repository/rtl/common/sync_2ff.v")
    miter=mbist_controller_miter
    ;;
  bank)
    out_dir=${1:-$repository/build/mutant_proof_bank}
    depth=${DEPTH:-10}
    source_files=("${SOURCE:-$repository/rtl/common/sram_1024x64.v}" "$repository/rtl/quadrant/quadrant_lane.v"
                  "$repository/rtl/quadrant/quadrant_channel_unit.v" "$repository/rtl/common/clock_gate.v"
                  "$here/bank_macro_model.v" "$here/clock_gate_cell_model.v")
    miter=quadrant_lane_miter
    ;;
  *)
    fail "MUTANT must be issue, mbist or bank, not $mutant"
    ;;
esac

miter_file=$here/$miter.sv
for file in "${source_files[@]}" "$miter_file"; do
  [ -r "$file" ] || fail "$file is missing"
done

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -rf "$out_dir/proof" "$out_dir"/*.v "$out_dir"/*.sv "$out_dir/proof.sby" "$out_dir/sby.log"
cp "$miter_file" "$out_dir/" || fail "cannot copy $miter_file"

# ----------------------------------------------------------------------------
# Issue head, '!issued' stuck at 1
# ----------------------------------------------------------------------------
if [ "$mutant" = issue ]; then
  # The quadrant's value is 3
  channel_units=${CHANNEL_UNITS:-3}
  case "$channel_units" in
    3|4|5|6) ;;
    *) fail "CHANNEL_UNITS must be 3 to 6, not $channel_units" ;;
  esac

  # The module instantiates nothing. The proof's hierarchy check fails if a
  # later version does.

  # SPOIL=1 sets '!issued' stuck at 0 instead, which is not equivalent
  mutant_line="    assign head = held && 1'b1;"
  if [ "${SPOIL:-0}" = 1 ]; then
    mutant_line="    assign head = held && 1'b0;"
  fi

  for copy in original mutant; do
    file=$out_dir/quadrant_issue_$copy.v
    copy_module "${source_files[0]}" quadrant_issue $copy
    substitute "$file" "    input  wire        rst_n," \
"    input  wire        rst_n,
    output wire [68:0] probe_state,"
    substitute "$file" "endmodule" \
"    assign probe_state = {held, issued, item_busy, item_last, item_slot, started, due_hit,
                          clearing, due, pointer, sweep, burst, clear_pointer};

endmodule"
  done
  substitute "$out_dir/quadrant_issue_mutant.v" "    assign head = held && !issued;" "$mutant_line"
  echo "$script_name: mutant line: ${mutant_line#    }"

  # FREE_INPUTS=1 drops the issue register, NO_INVARIANT=1 the invariant
  defines=""
  [ "${FREE_INPUTS:-0}" = 1 ] && defines="$defines -DFREE_INPUTS"
  [ "${NO_INVARIANT:-0}" = 1 ] && defines="$defines -DNO_INVARIANT"

  engine="smtbmc $solver"
  options="multiclock off"
  script="read_verilog -sv -formal$defines $miter.sv
read_verilog -formal quadrant_issue_original.v
read_verilog -formal quadrant_issue_mutant.v
chparam -set CHANNEL_UNITS $channel_units $miter"
fi

# ----------------------------------------------------------------------------
# MBIST address, state[2] inverted in 'state != STATE_IDLE'
# ----------------------------------------------------------------------------
if [ "$mutant" = mbist ]; then
  # The mutant inverts the bit only where the stop condition selects the
  # next address. The copy keeps the stop line for every other register and
  # gives the address its own view of the condition, used in the three
  # branches that the condition chooses between.
  stop_line="        end else if (!start_sync && (state != STATE_IDLE) && (state != STATE_STOP)) begin"
  stop_view="!start_sync && ({!state[2], state[1:0]} != STATE_IDLE) && (state != STATE_STOP)"

  # SPOIL=1 inverts start_sync there instead, which holds the address
  # while the march runs
  if [ "${SPOIL:-0}" = 1 ]; then
    stop_view="start_sync && (state != STATE_IDLE) && (state != STATE_STOP)"
  fi

  for copy in original mutant; do
    file=$out_dir/mbist_controller_$copy.v
    cp "${source_files[0]}" "$file" || fail "cannot copy ${source_files[0]}"
    substitute "$file" "module mbist_controller (" "module mbist_controller_$copy ("
    substitute "$file" "    input  wire        rst_n," \
"    input  wire        rst_n,
    output wire [64:0] probe_state,"
    substitute "$file" "endmodule" \
"    assign probe_state = {state, address, addr_q, element, second, wait_count, inject_q,
                          write_q, read_q, data_q, bank_fail, fifo_check1, fifo_check2,
                          fifo_expect1, fifo_expect2, fifo_fail, buffer_check1,
                          buffer_check2, buffer_expect1, buffer_expect2, buffer_fail,
                          start_sync};

endmodule"
  done

  # The stop line stays as it is, but must be there once
  file=$out_dir/mbist_controller_mutant.v
  substitute "$file" "$stop_line" "$stop_line"
  substitute "$file" "    wire        start_sync;" \
"    wire        start_sync;
    wire        address_stop;

    assign address_stop = $stop_view;"
  substitute "$file" "            state <= STATE_STOP;" \
"            state <= STATE_STOP;
            if (!address_stop) address <= 10'd0;"
  substitute "$file" "        end else if (!start_sync || (state == STATE_STOP)) begin
            state      <= STATE_IDLE;
            element    <= 3'd0;
            address    <= 10'd0;" \
"        end else if (!start_sync || (state == STATE_STOP)) begin
            state      <= STATE_IDLE;
            element    <= 3'd0;
            if (!address_stop) address <= 10'd0;"
  substitute "$file" "            endcase" \
"            endcase
            if (address_stop) address <= address;"
  echo "$script_name: mutant view of the stop condition for address: $stop_view"

  cp "${source_files[1]}" "$out_dir/" || fail "cannot copy ${source_files[1]}"

  # NO_INVARIANT=1 drops the address invariant
  defines=""
  [ "${NO_INVARIANT:-0}" = 1 ] && defines="$defines -DNO_INVARIANT"

  engine="smtbmc $solver"
  options="multiclock off"
  script="read_verilog -sv -formal$defines $miter.sv
read_verilog -formal mbist_controller_original.v
read_verilog -formal mbist_controller_mutant.v
read_verilog -formal sync_2ff.v"
fi

# ----------------------------------------------------------------------------
# Bank read enable, port_ren stuck at 1 at A_REN
# ----------------------------------------------------------------------------
if [ "$mutant" = bank ]; then
  # The state probe lists the two-pass registers of three channel units
  channel_units=${CHANNEL_UNITS:-3}
  [ "$channel_units" = 3 ] || fail "CHANNEL_UNITS must be 3 for the bank proof, not $channel_units"

  # SPOIL=1 sets A_REN stuck at 0 instead, which loses every read
  ren_line="        .A_REN       (1'b1),"
  if [ "${SPOIL:-0}" = 1 ]; then
    ren_line="        .A_REN       (1'b0),"
  fi

  # The macro model takes the word at the accessed address from the miter
  # and shows its pins, so both are wired out through the bank and the lane.
  # The lane also shows its state and that of its channel units.
  for copy in original mutant; do
    file=$out_dir/sram_1024x64_$copy.v
    cp "${source_files[0]}" "$file" || fail "cannot copy ${source_files[0]}"
    substitute "$file" "module sram_1024x64 (" "module sram_1024x64_$copy ("
    substitute "$file" "    input  wire [63:0] bist_din" \
"    input  wire [63:0] bist_din,
    input  wire [63:0] stored_word,
    output wire [140:0] bank_pins"
    substitute "$file" "        .A_BIST_BM   ({64{1'b1}})" \
"        .A_BIST_BM   ({64{1'b1}}),
        .A_STORED    (stored_word),
        .A_PROBE     (bank_pins)"

    file=$out_dir/quadrant_lane_$copy.v
    copy_module "${source_files[1]}" quadrant_lane $copy
    substitute "$file" "    input  wire [63:0] bist_din" \
"    input  wire [63:0] bist_din,
    input  wire [63:0] stored_word,
    output wire [140:0] bank_pins,
    output wire [534:0] probe_state"
    substitute "$file" "    sram_1024x64 u_bank (" "    sram_1024x64_$copy u_bank ("
    substitute "$file" "        .bist_din  (bist_din)" \
"        .bist_din  (bist_din),
        .stored_word (stored_word),
        .bank_pins (bank_pins)"
    substitute "$file" "    wire [8*UNITS-1:0] unit_result;" \
"    wire [8*UNITS-1:0] unit_result;
    wire [33*UNITS-1:0] unit_probe;"
    substitute "$file" "                .result      (unit_result[8*unit +: 8])" \
"                .result      (unit_result[8*unit +: 8]),
                .probe       (unit_probe[33*unit +: 33])"
    substitute "$file" "endmodule" \
"    assign probe_state = {issue_cycle,
                          tag_valid[0], tag_valid[1], tag_valid[2], tag_valid[3],
                          tag_valid[4], tag_valid[5], tag_valid[6],
                          tag_address[0], tag_address[1], tag_address[2], tag_address[3],
                          tag_address[4], tag_address[5], tag_address[6],
                          tag_stamp[0], tag_stamp[1], tag_stamp[2], tag_stamp[3],
                          tag_stamp[4], tag_stamp[5],
                          tag_round[0], tag_round[1], tag_round[2], tag_round[3], tag_round[4],
                          tag_select[0], tag_select[1], tag_select[2], tag_select[3],
                          port_men, port_wen, port_ren, port_address, site_weight,
                          two_pass.hold_elapsed, two_pass.hold_value,
                          two_pass_write.first_result, two_pass_write.high_data,
                          low_data, write_stamp, unit_probe};

endmodule"
  done

  file=$out_dir/quadrant_channel_unit.v
  cp "${source_files[2]}" "$file" || fail "cannot copy ${source_files[2]}"
  substitute "$file" "    output reg  [7:0]  result" \
"    output reg  [7:0]  result,
    output wire [32:0] probe"
  substitute "$file" "endmodule" \
"    assign probe = {decay_negative, decay_magnitude, decay_base, decay_shift,
                    product_negative, product_magnitude};

endmodule"
  substitute "$out_dir/sram_1024x64_mutant.v" "        .A_REN       (ren)," "$ren_line"
  echo "$script_name: mutant line: ${ren_line#        }"

  for file in "${source_files[@]:3}"; do
    cp "$file" "$out_dir/" || fail "cannot copy $file"
  done

  # FREE_TEST_MODE=1 frees test_mode and macro_disable, FREE_BIST=1 the
  # BIST enable, STRICT=1 compares read_data in every cycle
  defines=""
  [ "${FREE_TEST_MODE:-0}" = 1 ] && defines="$defines -DFREE_TEST_MODE"
  [ "${FREE_BIST:-0}" = 1 ] && defines="$defines -DFREE_BIST"
  [ "${STRICT:-0}" = 1 ] && defines="$defines -DSTRICT"

  case "${ENGINE:-smtbmc}" in
    pdr)    engine="abc pdr" ;;
    smtbmc) engine="smtbmc $solver" ;;
    *)      fail "ENGINE must be pdr or smtbmc, not ${ENGINE}" ;;
  esac
  options="multiclock on"
  script="read_verilog -sv -formal$defines $miter.sv
read_verilog -formal quadrant_lane_original.v quadrant_lane_mutant.v
read_verilog -formal sram_1024x64_original.v sram_1024x64_mutant.v
read_verilog -formal quadrant_channel_unit.v clock_gate.v
read_verilog -formal bank_macro_model.v clock_gate_cell_model.v
chparam -set CHANNEL_UNITS $channel_units $miter"
  after_prep="memory_map
opt_clean
zinit -all"
fi

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------
files=$(cd "$out_dir" && ls *.v *.sv | sed "s|^|$out_dir/|")

cat >"$out_dir/proof.sby" <<EOF
[options]
mode prove
depth $depth
timeout $time_limit
$options

[engines]
$engine

[script]
$script
hierarchy -check -top $miter
prep -top $miter
${after_prep:-}

[files]
$files
EOF

(cd "$out_dir" && timeout $((time_limit + 60)) sby -f -d proof proof.sby) >"$out_dir/sby.log" 2>&1
status=$?
grep -E 'summary|DONE|ERROR|Assert failed' "$out_dir/sby.log" | sed "s/^/$script_name: /"
[ "$status" = 0 ] || fail "sby exited with $status"
grep -qx 'PASS.*' "$out_dir/proof/status" 2>/dev/null || fail "sby status is not PASS"
grep -q 'DONE (PASS, rc=0)' "$out_dir/sby.log" || fail "sby log holds no DONE (PASS, rc=0)"
case "$engine" in
  smtbmc*)
    for step in basecase induction; do
      grep -q "engine_0.$step: finished (returncode=0)" "$out_dir/sby.log" || fail "$step did not finish"
      grep -q "returned pass for $step" "$out_dir/sby.log" || fail "$step did not pass"
    done
    ;;
  abc*)
    grep -q "engine_0: finished (returncode=0)" "$out_dir/sby.log" || fail "engine did not finish"
    grep -q "returned pass" "$out_dir/sby.log" || fail "engine did not pass"
    ;;
esac

echo "$script_name: PASS in $((SECONDS - started)) s"
