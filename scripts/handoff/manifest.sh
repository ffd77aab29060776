#!/usr/bin/env bash
# ============================================================================
# manifest.sh : manifest of the hand-off folder
# ============================================================================
# scripts/handoff/manifest.sh HANDOFF_DIR BUILD_ROOT SIGNOFF_OUT FILE...
# FILE names a view in HANDOFF_DIR, its level the part before the first
# underscore or dot.

set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: manifest.sh HANDOFF_DIR BUILD_ROOT SIGNOFF_OUT FILE..." >&2
  exit 2
fi
handoff=$1
build=$2
signoff=$3
shift 3
manifest=$handoff/manifest.tsv
rm -f "$manifest"

# ----------------------------------------------------------------------------
# Source of each level
# ----------------------------------------------------------------------------
# The run is the sign-off run whose report names the final database's
# content. A database changed since then stops the manifest.
commit=$(git describe --always --dirty --abbrev=12)
declare -A run
for file in "$@"; do
  level=$(echo "$file" | sed -E 's/^(quadrant|sparse_conv).*/\1/')
  [ -n "${run[$level]:-}" ] && continue
  report=$signoff/$level/report.json
  database=$build/$level/final.odb
  for input in "$report" "$database"; do
    [ -s "$input" ] || { echo "manifest: missing $input" >&2; exit 1; }
  done
  judged=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
print(report["verdict"], report["inputs"]["build/" + sys.argv[2] + "/final.odb"])' "$report" "$level") || {
    echo "manifest: $report gives no verdict or no digest of build/$level/final.odb" >&2
    exit 1
  }
  read -r verdict digest <<< "$judged"
  actual=$(sha256sum < "$database" | cut -d' ' -f1)
  if [ "$actual" != "$digest" ]; then
    echo "manifest: $database is not the database that $report judged" >&2
    exit 1
  fi
  run[$level]="signoff $level $verdict, final.odb ${digest:0:12}"
done

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
{
  printf '%s\t%s\t%s\t%s\t%s\n' file bytes sha256 commit run
  for file in "$@"; do
    path=$handoff/$file
    [ -s "$path" ] || { echo "manifest: missing or empty $path" >&2; exit 1; }
    level=$(echo "$file" | sed -E 's/^(quadrant|sparse_conv).*/\1/')
    printf '%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$path")" \
      "$(sha256sum < "$path" | cut -d' ' -f1)" "$commit" "${run[$level]}"
  done
} > "$manifest.part"
mv "$manifest.part" "$manifest"
echo "manifest: $# files in $manifest"
