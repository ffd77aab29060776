#!/usr/bin/env bash
# ============================================================================
# stage.sh : run one flow stage when the content of its inputs changed
# ============================================================================

# The stamp BUILD_DIR/STAGE.sha256 holds the hash of the inputs' content, the
# command and the flow variables, so a stage is skipped whatever the files'
# dates when its stamp matches and its outputs exist.
set -euo pipefail
level=$1
stage=$2
inputs=$3
outputs=$4
command=$5

export FLOW_LEVEL=$level
export BUILD_DIR=${BUILD_ROOT:-build}/$level
mkdir -p "$BUILD_DIR"
stamp=$BUILD_DIR/$stage.sha256
log=$BUILD_DIR/$stage.log

# Inputs
digest=$(
  {
    for file in $inputs; do
      if [ ! -f "$file" ]; then
        echo "stage $level/$stage: missing input $file" >&2
        exit 1
      fi
      printf '%s ' "$file"
      sha256sum < "$file"
    done
    printf 'command %s\n' "$command"
    env | grep -E '^(RTL_DIR|SDC_DIR|PARTITION_DIR|QUADRANT_SIDE)=' | sort
  } | sha256sum | cut -d' ' -f1
)

# Up to date
current=yes
[ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] || current=no
for file in $outputs; do
  [ -f "$BUILD_DIR/$file" ] || current=no
done
if [ $current = yes ]; then
  echo "stage $level/$stage is up to date"
  exit 0
fi

# STAGE_DRY=1 reports a stage that would run, and runs nothing.
if [ "${STAGE_DRY:-0}" = 1 ]; then
  echo "stage $level/$stage would run"
  exit 0
fi

# Run
rm -f "$stamp"
start=$(date +%s)
echo "stage $level/$stage running, log in $log"
if ! bash -c "$command" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "stage $level/$stage FAILED after $(( $(date +%s) - start )) s"
  exit 1
fi
for file in $outputs; do
  if [ ! -f "$BUILD_DIR/$file" ]; then
    echo "stage $level/$stage wrote no $file"
    exit 1
  fi
done
echo "$digest" > "$stamp"
echo "stage $level/$stage done in $(( $(date +%s) - start )) s"
