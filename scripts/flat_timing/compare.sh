#!/usr/bin/env bash
# ============================================================================
# compare.sh : top on partition views against flat timing
# ============================================================================
# scripts/flat_timing/compare.sh TOP_OUT QUADRANT_OUT VIEWS OUTDIR, from any
# folder. TOP_OUT and QUADRANT_OUT are sign-off output folders of the two
# levels, VIEWS a folder with the partition's views of each mode and corner
# (quadrant_MODE_CORNER.lib) and their _min companions. COMPARE_CORNERS
# names the corners, slow typ fast unless set.
# COMPARE_FLAT=DIR takes the flat sessions from an earlier OUTDIR on the
# same layouts, to compare other views.

set -uo pipefail
if [ $# -ne 4 ]; then
  echo "usage: compare.sh TOP_OUT QUADRANT_OUT VIEWS OUTDIR" >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
top_out=$(realpath -m "$1")
quadrant_out=$(realpath -m "$2")
views=$(realpath -m "$3")
out=$(realpath -m "$4")
jobs=${FLAT_JOBS:-2}
limit=${FLAT_TIMEOUT:-3600}
modes=${COMPARE_MODES:-"func shift capture mbist"}
corners=${COMPARE_CORNERS:-"slow typ fast"}
# Every hold check of the partition keeps the 50 ps hold uncertainty of the
# specification (Budgets, Timing), so a view may differ from flat timing by
# no more than that at any partition pin.
margin=0.05
cd "$root"

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
declare -A spef_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
for corner in $corners; do
  if [ -z "${spef_name[$corner]:-}" ]; then
    echo "compare: unknown corner $corner" >&2
    exit 2
  fi
done
files=("$top_out/layout/final.v" "$quadrant_out/layout/final.v")
for corner in $corners; do
  files+=("$top_out/parasitics/${spef_name[$corner]}.spef" "$quadrant_out/parasitics/${spef_name[$corner]}.spef")
  for mode in $modes; do
    files+=("$views/quadrant_${mode}_$corner.lib" "$views/quadrant_${mode}_${corner}_min.lib")
  done
done
missing=0
for file in "${files[@]}"; do
  if [ ! -s "$file" ]; then
    echo "compare: missing $file" >&2
    missing=1
  fi
done
[ $missing = 0 ] || exit 1
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sessions, one form, mode and corner each
# ----------------------------------------------------------------------------
run_session() {
  local form=$1 mode=$2 corner=$3
  local folder=$out/${mode}_${corner}_$form
  rm -rf "$folder"
  mkdir -p "$folder"
  local start=$SECONDS
  BOUNDARY_FORM=$form BOUNDARY_VIEWS=$views FLAT_TOP_OUT=$top_out FLAT_QUADRANT_OUT=$quadrant_out \
  BOUNDARY_FLAT_DIR=$out/${mode}_${corner}_flat FLAT_SESSION_DIR=$folder FLAT_CORNER=$corner SIGNOFF_MODE=$mode \
    timeout "$limit" sta -no_init -no_splash -threads 1 -exit scripts/flat_timing/boundary.tcl \
    > "$folder/session.log" 2>&1
  echo "$? $((SECONDS - start))" > "$folder/status"
}

# The view session moves the port delays onto the flat session's reference
# registers, so it runs after the flat one.
run_pair() {
  local mode=$1 corner=$2
  if [ -n "${COMPARE_FLAT:-}" ]; then
    rm -rf "$out/${mode}_${corner}_flat"
    cp -r "$(realpath -m "$COMPARE_FLAT")/${mode}_${corner}_flat" "$out/" || return
  else
    run_session flat "$mode" "$corner"
  fi
  run_session view "$mode" "$corner"
}

started=$SECONDS
for mode in $modes; do
  for corner in $corners; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    echo "compare: $mode $corner"
    run_pair "$mode" "$corner" &
  done
done
wait

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 scripts/flat_timing/compare.py --corners "$corners" "$out" "$margin" $modes
status=$?
echo "compare: $((SECONDS - started)) s, table $out/compare.txt, pins over the margin in $out/over.tsv"
exit $status
