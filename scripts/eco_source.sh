#!/usr/bin/env bash
# ===========================================================================
# eco_source.sh  Patched copy of the frozen sources for release 1.1
# ===========================================================================
set -euo pipefail

if [ $# -ne 1 ] || [ -z "$1" ]; then
    echo "usage: scripts/eco_source.sh OUT_DIR" >&2
    exit 2
fi

root="$(cd "$(dirname "$0")/.." && pwd)"
patch_file="$root/eco/weak_count.patch"
out="$1"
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

# Patch
if ! patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch -d "$out" -i "$patch_file"; then
    echo "eco_source: $patch_file does not apply cleanly to the sources copied into $out" >&2
    exit 1
fi
if [ -n "$(find "$out" -name '*.rej' -o -name '*.orig')" ]; then
    echo "eco_source: patch left rejects or backups in $out" >&2
    exit 1
fi

# Expected beats against the patched model
# The cases in the patch must be what the patched generator writes, so that
# the bench never checks against beats of another model.
saved="$(mktemp -d)"
trap 'rm -rf "$saved"' EXIT
cp -r "$out/tests/cases" "$saved/cases"
python3 "$out/tests/gen_cases.py" > /dev/null
if ! diff -r -q "$saved/cases" "$out/tests/cases"; then
    echo "eco_source: cases in $patch_file differ from those of the patched model" >&2
    exit 1
fi

echo "eco_source: $(grep -c '^diff --git' "$patch_file") files patched in $out"
