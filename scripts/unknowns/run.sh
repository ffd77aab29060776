#!/usr/bin/env bash
# ============================================================================
# run.sh
# Four-state RTL run of rrst_n near a clk edge, watching for unknown values
# ============================================================================
# scripts/unknowns/run.sh [OUTDIR] runs the testbench's readout_reset run in
# Icarus with a monitor on every partition port and top output. SPOIL=1 shows
# the monitor one unknown, which must fail the run. DESIGN_JSON names another
# design file, such as the 111 MHz grade's, for its clk period.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/unknowns}
design=${DESIGN_JSON:-design.json}
# Icarus stops with a segmentation fault in the runs that use the TAP.
runs=(readout_reset)
time_limit=600
started=$SECONDS

fail() {
  echo "unknowns: FAIL: $*"
  exit 1
}

spoil=()
if [ "${SPOIL:-0}" = 1 ]; then
  spoil=(+spoil)
  echo "unknowns: SPOIL=1, one unknown shown on u_quadrant_se.event_dequeue"
fi

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
rm -f "$out_dir"/*.log

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
command -v iverilog >/dev/null && command -v vvp >/dev/null || fail "Icarus is not installed"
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
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

timeout $((time_limit - (SECONDS - started))) iverilog -g2012 -DFUNCTIONAL \
  -s sparse_conv_tb -s unknown_monitor -o "$out_dir/bench.vvp" \
  "${models[@]}" tb/kit_clock_gate.v \
  rtl/common/*.v rtl/quadrant/*.v rtl/top/*.v \
  tb/sparse_conv_tb.sv scripts/unknowns/unknown_monitor.sv \
  >"$out_dir/build.log" 2>&1 || fail "the bench does not build, see $out_dir/build.log"
echo "unknowns: built in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
pids=()
for run in "${runs[@]}"; do
  timeout $((time_limit - (SECONDS - started))) vvp -n "$out_dir/bench.vvp" +test="$run" \
    +period_ns="$period" "${spoil[@]}" >"$out_dir/$run.log" 2>&1 &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid"
done

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
verdict=PASS
for run in "${runs[@]}"; do
  log=$out_dir/$run.log
  grep -m 5 '^\[.*UNKNOWN\|ERROR' "$log" | sed "s/^/unknowns: $run: /"
  if ! grep -q '^BENCH PASS$' "$log"; then
    verdict=FAIL
    echo "unknowns: $run: no BENCH PASS, see $log"
  fi
  if grep -q '^UNKNOWNS PASS$' "$log"; then
    echo "unknowns: $run: $(grep '^UNKNOWNS [0-9]' "$log" | sed 's/^UNKNOWNS //')"
  else
    verdict=FAIL
    echo "unknowns: $run: $(grep -m 1 '^UNKNOWNS' "$log" || echo "no verdict, see $log")"
  fi
done
echo "unknowns: $verdict in $((SECONDS - started)) s"
[ "$verdict" = PASS ]
