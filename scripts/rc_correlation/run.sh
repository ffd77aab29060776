#!/usr/bin/env bash
# ============================================================================
# run.sh : extracted against estimated wire parasitics of a routed level
# ============================================================================
# scripts/rc_correlation/run.sh LEVEL ODB OUTDIR prints the ratios of the
# extracted wire capacitance and resistance to the estimate from the
# technology LEF, the source of wire_cap_scale and wire_res_scale. With a
# fourth argument "global" the estimate is made on the routes that global
# route finds again, the source of the route stage's layer scale factors.
set -euo pipefail
cd "$(dirname "$0")/../.."
if [ $# -ne 3 ] && { [ $# -ne 4 ] || [ "$4" != global ]; }; then
  echo "usage: scripts/rc_correlation/run.sh LEVEL ODB OUTDIR [global]" >&2
  exit 2
fi
export FLOW_LEVEL=$1 RC_ODB=$2 RC_OUT=$3 RC_SOURCE=${4:-placement}
export BUILD_DIR=${BUILD_ROOT:-build}/$1 PARTITION_DIR=${PARTITION_DIR:-${BUILD_ROOT:-build}/quadrant}
export SDC_DIR=${SDC_DIR:-constraints}
mkdir -p "$RC_OUT"
openroad -no_init -exit scripts/rc_correlation/spef.tcl > "$RC_OUT/spef.log" 2>&1
python3 scripts/rc_correlation/compare.py "$RC_OUT/estimate.spef" "$RC_OUT/extracted.spef" \
  "$RC_OUT/estimate_rc.txt" | tee "$RC_OUT/ratios.txt"
