#!/usr/bin/env bash
# ============================================================================
# placed_inputs.sh : stand-in sign-off folders from the placed databases
# ============================================================================
# scripts/flat_timing/placed_inputs.sh OUTDIR writes OUTDIR/LEVEL/layout/final.v
# and OUTDIR/LEVEL/parasitics/CORNER.spef for both levels, as a sign-off run
# lays them out, until routed layouts exist. SETTINGS_SUFFIX=_111 takes the
# 111 MHz grade's build folders and settings, with SDC_DIR its constraints.
# PLACED_NETLISTS names the folder of the placed netlists, LEVEL.placed.v.

set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:?usage: placed_inputs.sh OUTDIR}")
threads=${FLAT_THREADS:-2}
build_root=${BUILD_ROOT:-build}
suffix=${SETTINGS_SUFFIX:-}
netlists=${PLACED_NETLISTS:-build/dev_netlists}
sdc_dir=${SDC_DIR:-constraints}
cd "$root"

# Netlists
for level in quadrant sparse_conv; do
  netlist=$netlists/$level.placed.v
  database=$build_root/$level$suffix/placed.odb
  for file in $netlist $database; do
    [ -f "$file" ] || { echo "placed_inputs: missing $file" >&2; exit 1; }
  done
  mkdir -p "$out/$level/layout" "$out/$level/parasitics"
  ln -sfn "$(realpath -s "$netlist")" "$out/$level/layout/final.v"
done

# Parasitics, both levels at once
pids=()
for level in quadrant sparse_conv; do
  FLOW_LEVEL=$level$suffix BUILD_DIR=$build_root/$level$suffix PARTITION_DIR=$build_root/quadrant$suffix \
  SDC_DIR=$sdc_dir \
  FLAT_THREADS=$threads SPEF_FILE="$out/$level/parasitics/slow_1p08V_125C.spef" \
    timeout 1800 openroad -no_init -exit scripts/flat_timing/placed_parasitics.tcl \
    > "$out/$level/parasitics/slow_1p08V_125C.log" 2>&1 &
  pids+=($!)
done
failed=0
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for level in quadrant sparse_conv; do
  spef=$out/$level/parasitics/slow_1p08V_125C.spef
  if [ $failed = 1 ] || ! grep -q '^\*D_NET' "$spef" 2>/dev/null; then
    echo "placed_inputs: no parasitics for $level, see ${spef%.spef}.log" >&2
    exit 1
  fi
  # Placement estimates carry one wire RC for every corner.
  cp "$spef" "$out/$level/parasitics/fast_1p32V_m40C.spef"
done
echo "placed_inputs: stand-in folders in $out"
