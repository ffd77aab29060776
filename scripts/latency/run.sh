#!/usr/bin/env bash
# ============================================================================
# run.sh
# Last-write latency of uncontended events on the RTL
# ============================================================================
# scripts/latency/run.sh [OUTDIR] builds the testbench with a monitor bound
# into each partition and runs every bench run of design.json. SPOIL=1 lowers
# the limit to 15 cycles, which the runs must fail. DESIGN_JSON names another
# design file, such as the 111 MHz grade's, for its runs and clk period.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/latency}
design=${DESIGN_JSON:-design.json}
limit=20
time_limit=600
threads=3
started=$SECONDS

fail() {
  echo "latency: FAIL: $*"
  exit 1
}

if [ "${SPOIL:-0}" = 1 ]; then
  limit=15
  echo "latency: SPOIL=1, limit lowered to $limit cycles"
fi

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -f "$out_dir"/*.log

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
command -v verilator >/dev/null || fail "verilator is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=("$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
        "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$sram_dir/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"
        "$sram_dir/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
        "$sram_dir/RM_IHPSG13_2P_512x32_c2_bm_bist.v")
for file in "${models[@]}"; do
  [ -r "$file" ] || fail "kit model $file is missing"
done
[ -r "$design" ] || fail "no design file $design"

mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
[ "${#runs[@]}" -gt 0 ] || fail "$design names no bench runs"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
timeout $((time_limit - (SECONDS - started))) verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
  --Mdir "$out_dir/obj" --top-module sparse_conv_tb -o bench \
  "${models[@]}" tb/kit_clock_gate.v \
  rtl/common/*.v rtl/quadrant/*.v rtl/top/*.v \
  tb/sparse_conv_tb.sv scripts/latency/latency_monitor.sv \
  >"$out_dir/build.log" 2>&1 || fail "the bench does not build, see $out_dir/build.log"
echo "latency: built in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Runs, three at a time
# ----------------------------------------------------------------------------
pids=()
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  # shellcheck disable=SC2086
  timeout $((time_limit - (SECONDS - started))) "$out_dir/obj/bench" +verilator+seed+1 $run \
    +period_ns="$period" +latency_limit="$limit" >"$out_dir/$name.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=PASS
total=0
worst=-1
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' ' ',')
  log=$out_dir/$name.log
  count=$(sed -n 's/^LATENCY uncontended \([0-9]*\),.*/\1/p' "$log")
  figure=$(sed -n 's/^FIGURE last_write_cycles \([0-9]*\)$/\1/p' "$log")
  if ! grep -q '^BENCH PASS$' "$log" || grep -q '^BENCH FAIL\|%Error' "$log"; then
    verdict=FAIL
    echo "latency: $name FAILED:"
    grep -m 3 'ERROR\|%Error' "$log" | sed 's/^/    /'
  fi
  if [ -z "$count" ]; then
    verdict=FAIL
    echo "latency: $name printed no count, see $log"
    continue
  fi
  total=$((total + count))
  echo "latency: $name: $(grep '^LATENCY uncontended' "$log" | sed 's/^LATENCY //')"
  echo "latency: $name: $(grep '^LATENCY cycles' "$log" | sed 's/^LATENCY //')"
  if [ -n "$figure" ]; then
    [ "$figure" -gt "$worst" ] && worst=$figure
    echo "latency: $name: $(grep '^LATENCY worst' "$log" | sed 's/^LATENCY //')"
  fi
done

[ "$total" -gt 0 ] || { verdict=FAIL; echo "latency: no uncontended event was measured"; }
[ "$worst" -ge 0 ] && echo "FIGURE last_write_cycles $worst"
echo "latency: $total uncontended events, worst $worst cycles, limit $limit"
echo "latency: $verdict in $((SECONDS - started)) s"
[ "$verdict" = PASS ]
