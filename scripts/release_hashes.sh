#!/usr/bin/env bash
# ===========================================================================
# release_hashes.sh  A released build's final files, compared to the byte
# ===========================================================================
# scripts/release_hashes.sh write BUILD_DIR LIST   writes LIST from BUILD_DIR
# scripts/release_hashes.sh check BUILD_DIR LIST   fails on any difference
# The files are those that a rebuild writes to the byte: the final
# database, netlist and DEF, the scan chains, and the LEF, Liberty and SDC
# views. The GDS and SPEF files carry their date and are left out.
set -euo pipefail

files=(6_final.odb final.v final.def scan_chains.txt
       views/acic.lef views/acic_slow.lib views/acic_typ.lib views/acic_fast.lib
       views/acic_func.sdc views/acic_shift.sdc)

if [ $# -ne 3 ] || { [ "$1" != write ] && [ "$1" != check ]; }; then
    echo "usage: scripts/release_hashes.sh write|check BUILD_DIR LIST" >&2
    exit 2
fi
mode="$1"
build="$2"
list="$(cd "$(dirname "$3")" && pwd)/$(basename "$3")"

cd "$build"
for file in "${files[@]}"; do
    if [ ! -f "$file" ]; then
        echo "release_hashes: $build/$file is missing" >&2
        exit 1
    fi
done
if [ "$mode" = write ]; then
    {
        echo "# Written by scripts/release_hashes.sh from a released build; checked by make releases"
        sha256sum "${files[@]}"
    } > "$list"
    echo "release_hashes: ${#files[@]} files of $build listed in $3"
else
    if [ "$(grep -vc '^#' "$list")" -ne "${#files[@]}" ]; then
        echo "release_hashes: $3 does not list the ${#files[@]} files" >&2
        exit 1
    fi
    grep -v '^#' "$list" | sha256sum --check --strict
    echo "release_hashes: ${#files[@]} files of $build equal $3 to the byte"
fi
