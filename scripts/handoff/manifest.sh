#!/usr/bin/env bash
# ============================================================================
# manifest.sh : manifest of the hand-off folder
# ============================================================================
# scripts/handoff/manifest.sh HANDOFF_DIR QUADRANT_BUILD QUADRANT_SIGNOFF
#   SPARSE_CONV_BUILD SPARSE_CONV_SIGNOFF FILE...
# FILE names a view in HANDOFF_DIR, its level the part before the first
# underscore or dot. KLAYOUT_PY names a Python with the klayout module.

set -euo pipefail
if [ $# -lt 6 ]; then
  echo "usage: manifest.sh HANDOFF_DIR QUADRANT_BUILD QUADRANT_SIGNOFF SPARSE_CONV_BUILD SPARSE_CONV_SIGNOFF FILE..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/../.." && pwd)
python=${KLAYOUT_PY:-${PYTHON_EXE:-python3}}
handoff=$1
declare -A build=([quadrant]=$2 [sparse_conv]=$4)
declare -A signoff=([quadrant]=$3 [sparse_conv]=$5)
shift 5
manifest=$handoff/manifest.tsv
rm -f "$manifest"

# ----------------------------------------------------------------------------
# Source of each level
# ----------------------------------------------------------------------------
# The run is the sign-off run whose report names the final database's and
# the GDS's content. A file changed since then stops the manifest.
commit=$(git -C "$root" describe --always --dirty --abbrev=12)

# A release's manifest names a clean commit. A working hand-off from a changed
# checkout is allowed by HANDOFF_DIRTY=allowed, and its manifest says dirty.
if [[ $commit == *-dirty ]] && [ "${HANDOFF_DIRTY:-}" != allowed ]; then
  echo "manifest: the checkout has uncommitted changes ($commit); commit them, or set HANDOFF_DIRTY=allowed for a working hand-off" >&2
  git -C "$root" status --short >&2
  exit 1
fi
declare -A run
for file in "$@"; do
  level=$(echo "$file" | sed -E 's/^(quadrant|sparse_conv).*/\1/')
  [ -n "${run[$level]:-}" ] && continue
  report=${signoff[$level]}/report.json
  database=${build[$level]}/final.odb
  for input in "$report" "$database"; do
    [ -s "$input" ] || { echo "manifest: missing $input" >&2; exit 1; }
  done
  # The report names the database by its path from the project's root, which
  # ends in the build folder's name.
  judged=$(python3 -c 'import json, sys
report = json.load(open(sys.argv[1]))
found = [report["verdict"]]
for name in ("final.odb", "final.gds"):
    ending = "/" + sys.argv[2] + "/" + name
    digests = [value for key, value in report["inputs"].items() if ("/" + key).endswith(ending)]
    if len(digests) != 1:
        sys.exit(1)
    found += digests
print(*found)' "$report" "$(basename "${build[$level]}")") || {
    echo "manifest: $report gives no verdict or not one digest of $(basename "${build[$level]}")/final.odb and final.gds" >&2
    exit 1
  }
  read -r verdict digest layout <<< "$judged"
  if [ "$(sha256sum < "$database" | cut -d' ' -f1)" != "$digest" ]; then
    echo "manifest: $database is not the database that $report judged" >&2
    exit 1
  fi
  if [ "$(sha256sum < "${build[$level]}/final.gds" | cut -d' ' -f1)" != "$layout" ]; then
    echo "manifest: ${build[$level]}/final.gds is not the layout that $report judged" >&2
    exit 1
  fi
  run[$level]="signoff $level $verdict, final.odb ${digest:0:12}"
done

# ----------------------------------------------------------------------------
# Dated files
# ----------------------------------------------------------------------------
# The flow's GDS and the sign-off parasitics carry the time they were
# written. Their copies carry fixed dates instead, so each is written a
# second time from its source and must come out with the same SHA-256.
declare -A spef_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
source_of() {
  local file=$1 level=$2
  case $file in
    *.gds)  echo "${build[$level]}/final.gds" ;;
    *.spef) local corner=${file%.spef}
            corner=${corner##*_}
            [ -n "${spef_name[$corner]:-}" ] || return 1
            echo "${signoff[$level]}/parasitics/${spef_name[$corner]}.spef" ;;
  esac
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------
rewritten=0
{
  printf '%s\t%s\t%s\t%s\t%s\t%s\n' file bytes sha256 commit run dates
  for file in "$@"; do
    path=$handoff/$file
    [ -s "$path" ] || { echo "manifest: missing or empty $path" >&2; exit 1; }
    level=$(echo "$file" | sed -E 's/^(quadrant|sparse_conv).*/\1/')
    dates=-
    case $file in
      *.gds|*.spef)
        source=$(source_of "$file" "$level") || { echo "manifest: no source known for $file" >&2; exit 1; }
        $python "$root/scripts/handoff/dates.py" check "$source" "$path" >&2
        dates="$($python "$root/scripts/handoff/dates.py" stated "$path"), written twice, same SHA-256"
        rewritten=$((rewritten + 1)) ;;
    esac
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$file" "$(stat -c %s "$path")" \
      "$(sha256sum < "$path" | cut -d' ' -f1)" "$commit" "${run[$level]}" "$dates"
  done
} > "$manifest.part"
mv "$manifest.part" "$manifest"
echo "manifest: $# files in $manifest, $rewritten of them dated and written twice with the same SHA-256"
