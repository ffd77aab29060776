# ============================================================================
# sim_common.sh
# Shared steps of the Icarus netlist simulations
# ============================================================================
# Sourced by reset_x.sh and mbist_tap.sh after they set script_name,
# time_limit and summary_lines.

started=$SECONDS

# ----------------------------------------------------------------------------
# Summary and exit
# ----------------------------------------------------------------------------
note() {
  summary_lines+=("$*")
  echo "$script_name: $*"
}

finish() {
  local verdict=$1
  note "$verdict in $((SECONDS - started)) s"
  if [ -n "${out_dir:-}" ] && [ -d "$out_dir" ]; then
    printf '%s\n' "${summary_lines[@]}" >"$out_dir/summary.txt"
  fi
  [ "$verdict" = PASS ]
  exit $?
}

fail() {
  note "FAIL: $*"
  finish FAIL
}

# ----------------------------------------------------------------------------
# Arguments and inputs
# ----------------------------------------------------------------------------
read_arguments() {
  if [ $# -ne 3 ]; then
    echo "usage: $script_name.sh QUADRANT_NETLIST TOP_NETLIST OUTDIR" >&2
    exit 2
  fi
  quadrant_netlist=$1
  top_netlist=$2
  out_dir=$3
  mkdir -p "$out_dir" || fail "cannot create $out_dir"
  out_dir=$(cd "$out_dir" && pwd)
  rm -f "$out_dir/summary.txt"

  for file in "$quadrant_netlist" "$top_netlist"; do
    [ -r "$file" ] || fail "netlist $file is missing"
  done
  grep -q '^module quadrant ' "$quadrant_netlist" || fail "$quadrant_netlist holds no module quadrant"
  grep -q '^module sparse_conv ' "$top_netlist" || fail "$top_netlist holds no module sparse_conv"
  note "netlists $quadrant_netlist and $top_netlist"
}

find_models() {
  [ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
  cell_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
  sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
  model_files=("$cell_dir/sg13g2_stdcell.v" "$cell_dir/sg13g2_udp.v"
               "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
               "$sram_dir/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  local macro
  for macro in $(grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$quadrant_netlist" "$top_netlist" | sort -u); do
    model_files+=("$sram_dir/$macro.v")
  done
  local file
  for file in "${model_files[@]}"; do
    [ -r "$file" ] || fail "kit model $file is missing"
  done
  note "macro models: $(grep -ho '^ *RM_IHPSG13_[A-Za-z0-9_]*' "$quadrant_netlist" "$top_netlist" | sort -u | tr -d ' ' | tr '\n' ' ')"
  strip_zero_paths "$cell_dir/sg13g2_stdcell.v" "$out_dir/sg13g2_stdcell.v"
  model_files[0]=$out_dir/sg13g2_stdcell.v
}

# Icarus makes every module path an event of its own, and the kit's
# combinational cells hold nothing but zero-delay paths, so a copy of the cell
# models leaves those out. Flops, latches and clock gates keep their specify
# blocks, whose timing checks drive the delayed nets and whose paths
# clock_to_q delays. A removed path with a delay stops the run.
strip_zero_paths() {
  local source=$1 target=$2
  awk '
    /^[ \t]*module[ \t]/ { inside = 1; count = 0; timed = 0 }
    inside {
      lines[++count] = $0
      if ($0 ~ /delayed_/) timed = 1
      if ($0 !~ /^[ \t]*endmodule/) next
      skip = 0
      for (line = 1; line <= count; line++) {
        if (!timed && lines[line] ~ /^[ \t]*specify[ \t]*$/) { skip = 1; removed++ }
        if (!skip) print lines[line]
        if (skip && lines[line] ~ /=[ \t]*\(/ && lines[line] !~ /=[ \t]*\(0\.0,[ \t]*0\.0\)/) delayed++
        if (skip && lines[line] ~ /^[ \t]*endspecify/) skip = 0
      }
      inside = 0
      next
    }
    { print }
    END {
      print removed + 0 > "/dev/stderr"
      exit (delayed > 0 || removed == 0) ? 3 : 0
    }
  ' "$source" >"$target" 2>"$target.removed" \
    || fail "$source has a combinational path with a delay, or none was found"
  note "kit cells: zero-delay paths of $(cat "$target.removed") combinational cells left out"
}

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so
# every flop stays unknown. Version 13 drives them as copies of the pins.
find_tools() {
  local iverilog_path
  iverilog_path=$(command -v iverilog) || fail "iverilog is not installed"
  tool_dir=$(dirname "$iverilog_path")
  for tool in vvp iverilog-vpi; do
    [ -x "$tool_dir/$tool" ] || fail "$tool is missing beside $iverilog_path"
  done
  local version
  version=$("$tool_dir/iverilog" -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
  [ -n "$version" ] || fail "cannot read the version of $iverilog_path"
  [ "$version" -ge 13 ] || fail "Icarus $version cannot run the kit's flop models; version 13 or later is needed"
  note "Icarus $("$tool_dir/iverilog" -V 2>&1 | head -n 1 | sed 's/^Icarus Verilog version //') from $tool_dir"
}

build_delay_module() {
  local source_dir
  source_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
  (cd "$out_dir" && "$tool_dir/iverilog-vpi" --name=clock_to_q "$source_dir/clock_to_q.c") \
    >"$out_dir/clock_to_q.log" 2>&1 || fail "clock_to_q.c does not build, see $out_dir/clock_to_q.log"
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# write_verilog names some tie cells exactly like the net they drive, which
# Verilog forbids in one scope and Icarus rejects. Only those instances are
# renamed, with a _cell suffix, in a copy under OUTDIR.
copy_netlist() {
  local source=$1 target=$2
  awk '
    match($0, /^ (wire|input|output|inout)( \[[0-9]+:[0-9]+\])? /) {
      name = substr($0, RLENGTH + 1)
      sub(/ ?;$/, "", name)
      declared[name] = 1
    }
    match($0, /^ [A-Za-z_][A-Za-z0-9_]* [A-Za-z_][A-Za-z0-9_$]* \(/) {
      split($0, field, " ")
      if (field[2] in declared) {
        renamed++
        sub(" " field[2] " \\(", " " field[2] "_cell (")
      }
    }
    { print }
    END { print renamed + 0 > "/dev/stderr" }
  ' "$source" >"$target" 2>"$target.renamed" || fail "cannot copy $source"
  note "$(basename "$source"): $(cat "$target.renamed") instances renamed from their net's name"
}

prepare_netlists() {
  mkdir -p "$out_dir/netlist"
  copy_netlist "$quadrant_netlist" "$out_dir/netlist/quadrant.v"
  copy_netlist "$top_netlist" "$out_dir/netlist/sparse_conv.v"

  # Flops and latches are the kit cells with a Q output
  local sequential quadrant_cells top_cells instances
  sequential=$(awk '/^module sg13g2_/ { cell = $2 } /^[ \t]*output[ \t]+Q[,;]/ { print cell }' \
               "$cell_dir/sg13g2_stdcell.v" | sort -u | paste -sd '|')
  [ -n "$sequential" ] || fail "no flop models found in $cell_dir/sg13g2_stdcell.v"
  quadrant_cells=$(grep -cE "^ *($sequential) " "$quadrant_netlist")
  top_cells=$(grep -cE "^ *($sequential) " "$top_netlist")
  [ "$quadrant_cells" -gt 0 ] && [ "$top_cells" -gt 0 ] || fail "a netlist holds no flops"
  instances=$(grep -cE '^ *quadrant ' "$top_netlist")
  [ "$instances" -eq 4 ] || fail "$top_netlist places $instances partitions, not 4"
  sequential_cells=$((top_cells + instances * quadrant_cells))
  note "flops and latches: $quadrant_cells per partition, $top_cells at the top, $sequential_cells in all"
}

# ----------------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------------
# -gspecify keeps the kit's module paths, which clock_to_q then delays.
# FUNCTIONAL selects the kit's SRAM models without timing checks.
compile_bench() {
  local bench=$1 top=$2
  local source_dir
  source_dir=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
  local limit=$((time_limit - (SECONDS - started)))
  [ "$limit" -gt 0 ] || fail "no time left to compile"
  timeout "$limit" "$tool_dir/iverilog" -g2012 -gspecify -DFUNCTIONAL -I "$out_dir" -s "$top" -o "$out_dir/$top.vvp" \
    "$source_dir/$bench" "$out_dir/netlist/sparse_conv.v" "$out_dir/netlist/quadrant.v" "${model_files[@]}" \
    >"$out_dir/compile.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "compile ran past the time limit, see $out_dir/compile.log"
  [ $status -eq 0 ] || fail "compile failed ($status), see $out_dir/compile.log"
  grep -q 'will not be driven' "$out_dir/compile.log" && fail "delayed timing-check nets left undriven"
  note "compiled $bench at $((SECONDS - started)) s"
}

# Starts one run in the background; wait_runs collects them
run_pids=()
run_logs=()

start_run() {
  local top=$1 log=$2
  shift 2
  local limit=$((time_limit - (SECONDS - started)))
  [ "$limit" -gt 0 ] || fail "no time left to run $top"
  timeout "$limit" "$tool_dir/vvp" -n -M "$out_dir" -m clock_to_q "$out_dir/$top.vvp" \
    +sequential_cells="$sequential_cells" "$@" >"$log" 2>&1 &
  run_pids+=($!)
  run_logs+=("$log")
}

wait_runs() {
  local index status
  run_failed=0
  for index in "${!run_pids[@]}"; do
    wait "${run_pids[$index]}"
    status=$?
    if [ $status -eq 124 ]; then
      note "FAIL: $(basename "${run_logs[$index]}") ran past the time limit"
      run_failed=1
    elif [ $status -ne 0 ]; then
      note "FAIL: $(basename "${run_logs[$index]}") ended with status $status"
      run_failed=1
    fi
  done
}
