#!/bin/sh
# ==============================================================================
# run.sh  Build and check the Murphi protocol models
# ==============================================================================

set -eu

here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/murphi}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-900}
status=0

command -v rumur > /dev/null || { echo "rumur not found (apt package rumur)"; exit 1; }
mkdir -p "$out"

for model in stream pipeline; do
  rumur --quiet --threads "$threads" --output "$out/$model.c" "$here/$model.m"
  cc -std=c11 -O2 -mcx16 -o "$out/$model" "$out/$model.c" -lpthread

  start=$(date +%s)
  if timeout "$limit" "$out/$model" > "$out/$model.log" 2>&1; then
    result=pass
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))

  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' "$out/$model.log")
  printf '%-9s %-5s %10s states %5s s  %s\n' "$model" "$result" "${states:-?}" \
    "$seconds" "$out/$model.log"
done

exit $status
