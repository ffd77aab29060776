#!/usr/bin/env bash
# ============================================================================
# run.sh
# Port timing of the flow's sessions against sign-off
# ============================================================================
# scripts/port_offset/run.sh [OUTDIR] times one routed checkpoint in one
# openroad session a mode, in the grade ECO's order, and compares each
# clock's reference register and the worst slack of port paths with the
# sign-off run's sta.tsv. SPOIL=1 reads the constraints ahead of the
# parasitics, as the sessions did before, and must fail. FLOW_SPEF=signoff
# reads sign-off's own SPEF files in place of the flow's extraction, and
# SPLIT_CORNERS=1 times each corner in a session of its own, as sign-off does.
# CELL_LIBERTY=signoff reads the standard cell Liberty files that sign-off
# read, in place of the kit's.
set -uo pipefail
cd "$(dirname "$0")/../.."

out_dir=${1:-build/own_111/port_offset}
level=${LEVEL:-sparse_conv_111}
odb=${ODB:-build/$level/final.odb}
signoff_dir=${SIGNOFF_DIR:-build/signoff/$level}
partition_dir=${PARTITION_DIR:-build/quadrant_111}
sdc_dir=${SDC_DIR:-constraints/grade_111}
spef_source=${FLOW_SPEF:-flow}
threads=${THREADS:-4}
modes=(func shift capture mbist)
limit=0.02
session_time=900
started=$SECONDS

fail() {
  echo "port_offset: FAIL: $*"
  exit 1
}

order=new
if [ "${SPOIL:-0}" = 1 ]; then
  order=old
  echo "port_offset: SPOIL=1, constraints read ahead of the parasitics"
fi
case $spef_source in
  flow|signoff) ;;
  *) fail "FLOW_SPEF is flow or signoff, not $spef_source" ;;
esac
variant=${order}_$spef_source
session_corners=("slow fast")
if [ "${SPLIT_CORNERS:-0}" = 1 ]; then
  session_corners=(slow fast)
  variant=${variant}_split
fi
cell_dir=
if [ "${CELL_LIBERTY:-kit}" = signoff ]; then
  variant=${variant}_cells
fi

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
command -v openroad >/dev/null || fail "openroad is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
[ -r "$odb" ] || fail "no checkpoint $odb"
[ -d "$partition_dir" ] || fail "no partition views in $partition_dir"
for mode in "${modes[@]}"; do
  for corner in slow_1p08V_125C fast_1p32V_m40C; do
    [ -r "$signoff_dir/timing/$mode/$corner/sta.tsv" ] || fail "no sign-off timing $signoff_dir/timing/$mode/$corner/sta.tsv"
  done
done

# Sign-off's session script names the Liberty files that it read.
if [ "${CELL_LIBERTY:-kit}" = signoff ]; then
  cell_file=$(grep -o '"[^"]*/sg13g2_stdcell_slow_1p08V_125C.lib"' \
    "$signoff_dir/timing/func/slow_1p08V_125C/sta.tcl" | head -1 | tr -d '"')
  [ -r "$cell_file" ] || fail "no standard cell Liberty named in sign-off's session script"
  cell_dir=$(dirname "$cell_file")
  [ -r "$cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib" ] || fail "no fast Liberty in $cell_dir"
fi

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir=$(cd "$out_dir" && pwd)
result_dir=$out_dir/$variant
rm -rf "$result_dir"
mkdir -p "$result_dir"

# The checkpoint is copied, since read_routed_checkpoint reads it from the
# session's build folder. A copy that still matches keeps its extraction.
sum=$(sha256sum "$odb" | cut -d' ' -f1)
if [ ! -r "$out_dir/final.sha256" ] || [ "$(cat "$out_dir/final.sha256")" != "$sum" ]; then
  rm -f "$out_dir/final.sha256" "$out_dir"/final*.spef
  cp "$odb" "$out_dir/final.odb" || fail "cannot copy $odb"
  echo "$sum" >"$out_dir/final.sha256"
fi

export FLOW_LEVEL=$level BUILD_DIR=$out_dir SDC_DIR=$sdc_dir PARTITION_DIR=$partition_dir

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if [ "$spef_source" = signoff ]; then
  spef_slow=$signoff_dir/parasitics/slow_1p08V_125C.spef
  spef_fast=$signoff_dir/parasitics/fast_1p32V_m40C.spef
else
  spef_slow=$out_dir/final_slow.spef
  spef_fast=$out_dir/final_fast.spef
  if [ ! -s "$spef_slow" ] || [ ! -s "$spef_fast" ]; then
    # flow/extract.tcl asks for the flow's 4 threads, the run's whole share
    FLOW_FROM=final timeout "$session_time" openroad -no_init -exit flow/extract.tcl \
      >"$out_dir/extract.log" 2>&1 || fail "extraction failed, see $out_dir/extract.log"
    echo "port_offset: extracted in $((SECONDS - started)) s"
  fi
fi
for file in "$spef_slow" "$spef_fast"; do
  [ -s "$file" ] || fail "no parasitics $file"
done
spef_slow=$(realpath "$spef_slow")
spef_fast=$(realpath "$spef_fast")

# ----------------------------------------------------------------------------
# Sessions, one thread each
# ----------------------------------------------------------------------------
declare -A pids logs
for mode in "${modes[@]}"; do
  mkdir -p "$result_dir/$mode"
  for corners in "${session_corners[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$threads" ]; do
      wait -n
    done
    key="$mode $corners"
    log=$result_dir/$mode/session_${corners// /_}.log
    PORT_MODE=$mode PORT_ORDER=$order PORT_THREADS=1 PORT_RESULT=$result_dir/$mode PORT_CORNERS=$corners PORT_CELL_DIR=$cell_dir \
      PORT_SPEF_SLOW=$spef_slow PORT_SPEF_FAST=$spef_fast \
      timeout "$session_time" openroad -no_init -exit scripts/port_offset/session.tcl >"$log" 2>&1 &
    pids[$key]=$!
    logs[$key]=$log
  done
done
failed=()
for key in "${!pids[@]}"; do
  wait "${pids[$key]}"
  status=$?
  mode=${key%% *}
  if [ "$status" -ne 0 ]; then
    failed+=("$mode")
    echo "port_offset: $key session ended with status $status, see ${logs[$key]}"
  elif grep -q '^\[ERROR\|^Error' "${logs[$key]}"; then
    failed+=("$mode")
    echo "port_offset: $key session reported an error, see ${logs[$key]}"
  fi
done
echo "port_offset: sessions done in $((SECONDS - started)) s"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
python3 - "$result_dir" "$signoff_dir" "$limit" "${failed[*]:-}" "${modes[@]}" <<'EOF' | tee "$result_dir/table.txt"
import pathlib
import sys

result_dir, signoff_dir, limit, failed = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), float(sys.argv[3]), sys.argv[4].split()
modes = sys.argv[5:]
corners = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
checks = {("max", "setup"): {"setup", "output setup", "latch setup"},
          ("min", "hold"): {"hold", "output hold", "latch hold"}}
faults = []


def read(path):
    """References, worst port slack by check, and the paths that set them."""
    if not path.is_file():
        faults.append(f"{path} is missing")
        return None
    references, worst, ended = {}, {}, False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "reference":
                clock, pin, latency = fields[1:4]
                references[clock] = (pin, float(latency) if latency else None)
            elif fields[0] == "slack":
                side, role, end_is_port, slack, end, start = fields[1:7]
                if len(fields) != 7 or end_is_port not in ("0", "1"):
                    raise ValueError
                slack = float(slack)
                if end_is_port == "0" and (not start or "/" in start):
                    continue
                for (check_side, check), roles in checks.items():
                    if side == check_side and role in roles and (check not in worst or slack < worst[check][0]):
                        worst[check] = (slack, start, end)
            elif fields[0] == "end":
                ended = True
        except ValueError:
            faults.append(f"{path}:{number}: unparsed line")
    if not ended:
        faults.append(f"{path} has no end line")
    return references, worst


def cell(value):
    return "missing" if value is None else f"{value:+.3f}"


def compare(flow, signoff):
    if flow is None or signoff is None:
        return None, "FAIL"
    difference = flow - signoff
    return difference, "FAIL" if abs(difference) > limit else "ok"


for mode in failed:
    faults.append(f"the {mode} session failed")

slack_rows, reference_rows = [], []
for mode in modes:
    for corner, folder in corners.items():
        flow = read(result_dir / mode / f"{corner}.tsv") if mode not in failed else None
        signoff = read(signoff_dir / "timing" / mode / folder / "sta.tsv")
        flow_references, flow_worst = flow or ({}, {})
        signoff_references, signoff_worst = signoff or ({}, {})
        for clock in sorted(set(signoff_references) | set(flow_references)):
            flow_pin, flow_latency = flow_references.get(clock, ("missing", None))
            signoff_pin, signoff_latency = signoff_references.get(clock, ("missing", None))
            difference, verdict = compare(flow_latency, signoff_latency)
            reference_rows.append((mode, folder, clock, flow_pin, "same" if flow_pin == signoff_pin else signoff_pin,
                                   cell(flow_latency), cell(signoff_latency), cell(difference), verdict))
        for check in ("setup", "hold"):
            flow_slack = flow_worst.get(check, (None, "", ""))
            signoff_slack = signoff_worst.get(check, (None, "", ""))
            difference, verdict = compare(flow_slack[0], signoff_slack[0])
            slack_rows.append((mode, folder, check, cell(flow_slack[0]), cell(signoff_slack[0]), cell(difference), verdict,
                               f"{flow_slack[1]} -> {flow_slack[2]}", f"{signoff_slack[1]} -> {signoff_slack[2]}"))

print("\nWorst slack of paths from an input port or to an output port (ns)\n")
print(f"{'mode':8} {'corner':16} {'check':6} {'flow':>8} {'sign-off':>9} {'diff':>8}  verdict")
for row in slack_rows:
    print(f"{row[0]:8} {row[1]:16} {row[2]:6} {row[3]:>8} {row[4]:>9} {row[5]:>8}  {row[6]}")
print("\nReference registers and their clock latency (ns)\n")
print(f"{'mode':8} {'corner':16} {'clock':5} {'flow':>8} {'sign-off':>9} {'diff':>8}  verdict  flow register, sign-off register")
for row in reference_rows:
    print(f"{row[0]:8} {row[1]:16} {row[2]:5} {row[5]:>8} {row[6]:>9} {row[7]:>8}  {row[8]:7}  {row[3]}, {row[4]}")
print("\nWorst port paths, flow then sign-off\n")
for row in slack_rows:
    print(f"{row[0]:8} {row[1]:16} {row[2]:6} {row[7]}")
    print(f"{'':8} {'':16} {'':6} {row[8]}")

rows = slack_rows + reference_rows
failing = sum(1 for row in slack_rows if row[6] == "FAIL") + sum(1 for row in reference_rows if row[8] == "FAIL")
print()
for fault in faults:
    print(f"port_offset: {fault}")
print(f"port_offset: {len(rows)} rows, {failing} over {limit} ns or missing")
sys.exit(1 if failing or faults or not rows else 0)
EOF
status=${PIPESTATUS[0]}

if [ "$status" -ne 0 ]; then
  echo "port_offset: $variant FAIL in $((SECONDS - started)) s"
  exit 1
fi
echo "port_offset: $variant PASS in $((SECONDS - started)) s"
