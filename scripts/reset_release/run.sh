#!/usr/bin/env bash
# ============================================================================
# run.sh
# Reset releases of the testbench across core periods
# ============================================================================
# scripts/reset_release/run.sh [OUTDIR] runs test=reset at every clk period
# from 8.0 to 12.0 ns in 0.1 ns steps. Each run must pass, and every release
# that the bench prints must keep 1.0 ns from the nearest rclk edge.
# SPOIL=1 builds the bench as it stood before its reset releases were
# mended (commit e294b89), which fails at 9.0 ns.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/reset_release}
clearance=1.0
threads=4
time_limit=600
started=$SECONDS
bench=tb/sparse_conv_tb.sv

fail() {
  echo "reset_release: FAIL: $*"
  exit 1
}

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -f "$out_dir"/*.log

if [ "${SPOIL:-0}" = 1 ]; then
  git show e294b89:tb/sparse_conv_tb.sv >"$out_dir/sparse_conv_tb_spoiled.sv" || fail "no bench at e294b89"
  bench=$out_dir/sparse_conv_tb_spoiled.sv
  echo "reset_release: SPOIL=1, the bench before the mend"
fi

# ----------------------------------------------------------------------------
# Build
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

timeout $time_limit verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  -DFUNCTIONAL --x-initial unique --x-assign unique -j "$threads" \
  --Mdir "$out_dir/obj" --top-module sparse_conv_tb -o bench \
  "${models[@]}" tb/kit_clock_gate.v \
  rtl/common/*.v rtl/quadrant/*.v rtl/top/*.v "$bench" \
  >"$out_dir/build.log" 2>&1 || fail "the bench does not build, see $out_dir/build.log"
echo "reset_release: built in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Runs, four at a time
# ----------------------------------------------------------------------------
periods=$(awk 'BEGIN { for (step = 80; step <= 120; step++) printf "%.1f\n", step / 10 }')
for period in $periods; do
  while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
    wait -n
  done
  timeout $((time_limit - (SECONDS - started))) "$out_dir/obj/bench" +verilator+seed+1 +test=reset \
    +period_ns="$period" >"$out_dir/reset_$period.log" 2>&1 &
done
wait

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
status=0
smallest=
for period in $periods; do
  log=$out_dir/reset_$period.log
  releases=$(grep -c ' released [0-9.]* ns from the nearest rclk edge' "$log")
  nearest=$(grep -o ' released [0-9.]* ns from the nearest rclk edge' "$log" | awk '{print $2}' | sort -g | head -n 1)
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] && ! grep -qx 'BENCH PASS' "$log"; then
    echo "FAIL period $period ns: $(grep -m 1 'ERROR' "$log" || echo 'no BENCH PASS')"
    status=1
  elif grep -q 'BENCH FAIL' "$log"; then
    echo "FAIL period $period ns: BENCH FAIL"
    status=1
  elif [ "$releases" -eq 0 ]; then
    echo "FAIL period $period ns: the bench printed no release"
    status=1
  elif awk -v near="$nearest" -v limit="$clearance" 'BEGIN { exit !(near < limit) }'; then
    echo "FAIL period $period ns: a release $nearest ns from an rclk edge, clearance $clearance ns"
    status=1
  else
    echo "PASS period $period ns: $releases releases, nearest $nearest ns from an rclk edge"
  fi
  if [ -n "$nearest" ] && { [ -z "$smallest" ] || awk -v a="$nearest" -v b="$smallest" 'BEGIN { exit !(a < b) }'; }; then
    smallest=$nearest
    smallest_period=$period
  fi
done

echo "FIGURE reset_release_nearest_ns ${smallest:-none} at ${smallest_period:-none} ns"
echo "reset_release: $((SECONDS - started)) s"
[ $status -eq 0 ] && echo "reset_release: PASS" || echo "reset_release: FAIL"
exit $status
