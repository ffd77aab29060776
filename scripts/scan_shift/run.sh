#!/usr/bin/env bash
# ============================================================================
# run.sh : scan shift simulation of the layout netlists
# ============================================================================
# scripts/scan_shift/run.sh [--spoil] QUADRANT_NETLIST TOP_NETLIST QUADRANT_CHAINS
#     TOP_CHAINS QUADRANT_SYNTH TOP_SYNTH OUTDIR
# The chains are taken from OUTDIR/chains.txt, which scripts/chains/describe.py
# traces from the two netlists and checks against the flow's chain listings.
# --spoil (or SPOIL=1) swaps two flops of partition chain 0 and of top chain 4
# in that description, and the run must then fail.

set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
spoil=${SPOIL:-0}
arguments=()
for argument in "$@"; do
  if [[ $argument == --spoil ]]; then spoil=1; else arguments+=("$argument"); fi
done
if (( ${#arguments[@]} != 7 )); then
  sed -n '5,8p' "$0" >&2
  exit 2
fi
quadrant_netlist=${arguments[0]}
top_netlist=${arguments[1]}
quadrant_chains=${arguments[2]}
top_chains=${arguments[3]}
quadrant_synth=${arguments[4]}
top_synth=${arguments[5]}
outdir=${arguments[6]}

fail() { echo "SCAN SHIFT FAIL $*" | tee -a "$outdir/summary.txt"; exit 1; }

mkdir -p "$outdir"
: > "$outdir/summary.txt"
for file in "$quadrant_netlist" "$top_netlist" "$quadrant_chains" "$top_chains" "$quadrant_synth" "$top_synth"; do
  [[ -f $file ]] || fail "missing $file"
done

PYTHON=${PYTHON:-python3}
THREADS=2
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
srams=$kit/sg13g2_sram/verilog
liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
work=$outdir/work
rm -rf "$work"
mkdir -p "$work"
started=$SECONDS

# ----------------------------------------------------------------------------
# Netlists and tables
# ----------------------------------------------------------------------------
description=$outdir/chains.txt
rm -f "$description"
swap=()
(( spoil )) && swap=(--swap quadrant:0:40 --swap sparse_conv:4:40)
timeout 300 "$PYTHON" "$here/../chains/describe.py" "${swap[@]}" "$quadrant_netlist" "$top_netlist" \
  "$quadrant_chains" "$top_chains" "$description" > "$outdir/describe.log" 2>&1
status=$?
cat "$outdir/describe.log"
(( status == 0 )) || fail "chain description stopped (exit $status), see describe.log"

timeout 300 "$PYTHON" "$here/prepare.py" "$quadrant_netlist" "$top_netlist" \
  "$description" "$quadrant_synth" "$top_synth" "$work" > "$outdir/prepare.log" 2>&1
status=$?
cat "$outdir/prepare.log"
(( status == 0 )) || fail "netlist preparation stopped (exit $status), see prepare.log"

# SCAN entry through the TAP, from the tester's sequence. The specification's
# table is written from the same file and must match it.
repository=$(cd "$here/../.." && pwd)
entry_sequence=$repository/tests/cases/scan_entry.svf
"$PYTHON" "$repository/scripts/mbist/svf.py" check "$entry_sequence" "$repository/doc/scan_entry_sequence.txt" \
  > "$outdir/entry.log" 2>&1 || { cat "$outdir/entry.log"; fail "SCAN entry table, see entry.log"; }
"$PYTHON" "$repository/scripts/mbist/svf.py" vectors "$entry_sequence" "$work/scan_entry.hex" \
  >> "$outdir/entry.log" 2>&1 || { cat "$outdir/entry.log"; fail "SCAN entry vectors, see entry.log"; }

# Standard cells take their function from the kit's Liberty. Under Verilator
# the kit's Verilog flops update with blocking assignments, and a flush
# through them lost bits (884 to 906 measured for 913). The clock gates,
# which the Liberty leaves without a function, and the SRAMs come from the
# kit's Verilog, read in place.
timeout 120 yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/liberty_cells.v" \
  > "$outdir/cells.log" 2>&1 || fail "cell models from Liberty, see cells.log"
prepared=$SECONDS

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
# Each partition netlist is a hierarchical block, verilated once for its four
# copies. Verilator is run without --build because its makefile verilates a
# block twice at once under make -j. Only a few thousand cycles run, so the
# C++ is compiled at -O0.
timeout 900 verilator --main --exe --timing --hierarchical -j $THREADS --threads 1 --output-split-cfuncs 1000 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP +define+FUNCTIONAL \
  --top-module scan_tb -Mdir "$work/obj" -o scan_tb -I"$work" \
  "$here/blocks.vlt" "$here/scan_tb.sv" "$here/scan_driver.sv" \
  "$work/liberty_cells.v" -v "$cells/sg13g2_udp.v" -v "$cells/sg13g2_stdcell.v" \
  -y "$srams" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$work/layout_quadrant.v" "$work/layout_sparse_conv.v" \
  "$work/reference_quadrant.v" "$work/reference_sparse_conv.v" > "$outdir/build.log" 2>&1
status=$?
(( status == 124 )) && fail "Verilator time-out, see build.log"
(( status == 0 )) || fail "Verilator stopped (exit $status), see build.log"

timeout 900 make -C "$work/obj" -j $THREADS -f Vscan_tb_hier.mk hier_build \
  OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0 >> "$outdir/build.log" 2>&1
status=$?
(( status == 124 )) && fail "C++ build time-out, see build.log"
(( status == 0 )) || fail "C++ build stopped (exit $status), see build.log"
[[ -x $work/obj/scan_tb ]] || fail "no simulator built, see build.log"
find "$work/obj" -type f \( -name '*.o' -o -name '*.a' -o -name '*.cpp' -o -name '*.gch' \) -delete
built=$SECONDS

# ----------------------------------------------------------------------------
# Simulation, both levels side by side
# ----------------------------------------------------------------------------
# Variables start at zero (rand reset 0), so the memories of the layout and
# the reference netlists hold the same contents.
entry_count=$(wc -l < "$work/scan_entry.hex")
declare -A simulation
for level in quadrant sparse_conv; do
  ( cd "$work" && timeout 600 ./obj/scan_tb +verilator+rand+reset+0 +level=$level +tables=$level \
      +scan_entry=scan_entry.hex +scan_entry_count="$entry_count" ) \
    > "$outdir/sim_$level.log" 2>&1 &
  simulation[$level]=$!
done
for level in quadrant sparse_conv; do
  wait "${simulation[$level]}"
  status=$?
  (( status == 124 )) && echo "ERROR simulation time-out" >> "$outdir/sim_$level.log"
  (( status != 0 && status != 124 )) && echo "ERROR simulation exit $status" >> "$outdir/sim_$level.log"
done
simulated=$SECONDS

"$PYTHON" "$here/summarize.py" "$work" "$outdir"
verdict=$?
printf '  %-22s %d s preparation, %d s build, %d s simulation\n' "run time" \
  $(( prepared - started )) $(( built - prepared )) $(( simulated - built )) | tee -a "$outdir/summary.txt"
exit $verdict
