#!/usr/bin/env bash
# ===========================================================================
# eco_source.sh  Patched copy of the frozen sources for a release's ECO
# ===========================================================================
# scripts/eco_source.sh OUT_DIR PATCH...: the patches apply in their order,
# release 1.1's eco/weak_count.patch first.
set -euo pipefail

if [ $# -lt 2 ] || [ -z "$1" ]; then
    echo "usage: scripts/eco_source.sh OUT_DIR PATCH..." >&2
    exit 2
fi

root="$(cd "$(dirname "$0")/.." && pwd)"
out="$1"
shift
patch_files=()
for patch_file in "$@"; do
    if [ ! -f "$patch_file" ]; then
        echo "eco_source: $patch_file is missing" >&2
        exit 2
    fi
    patch_files+=("$(cd "$(dirname "$patch_file")" && pwd)/$(basename "$patch_file")")
done
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# The copy is emptied first, so refuse anything that holds the project.
case "$root/" in
    "${out%/}"/*)
        echo "eco_source: $out holds the project, refused" >&2
        exit 2
        ;;
esac

# Frozen sources
rm -rf "${out:?}"/*
cp -r "$root/rtl" "$root/tb" "$root/model" "$out/"
mkdir -p "$out/tests"
cp -r "$root/tests/gen_cases.py" "$root/tests/cases" "$out/tests/"
find "$out" -name __pycache__ -prune -exec rm -rf {} +

# Patches
for patch_file in "${patch_files[@]}"; do
    if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$out" -i "$patch_file"; then
        echo "eco_source: $patch_file does not apply cleanly to the sources copied into $out" >&2
        exit 1
    fi
    if [ -n "$(find "$out" -name '*.rej' -o -name '*.orig')" ]; then
        echo "eco_source: $patch_file left rejects or backups in $out" >&2
        exit 1
    fi
done

# Expected beats against the patched model
# The cases in the patches must be what the patched generator writes, so
# that the bench never checks against beats of another model.
saved="$(mktemp -d)"
trap 'rm -rf "$saved"' EXIT
cp -r "$out/tests/cases" "$saved/cases"
python3 "$out/tests/gen_cases.py" > /dev/null
if ! diff -r -q "$saved/cases" "$out/tests/cases"; then
    echo "eco_source: cases in ${patch_files[*]} differ from those of the patched model" >&2
    exit 1
fi

echo "eco_source: $(cat "${patch_files[@]}" | grep -c '^diff --git') file patches applied in $out"
