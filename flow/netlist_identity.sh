#!/usr/bin/env bash
# usage: netlist_identity.sh REFERENCE OUT_DIR [JOBS]
set -euo pipefail
cd "$(dirname "$0")/.."

reference=${1:?reference commit}
out=${2:?output folder}
jobs=${3:-2}
top=gangtok_hdr_top

# REFERENCE TREE
git rev-parse --quiet --verify "$reference^{commit}" > /dev/null \
    || { echo "netlist-identity: $reference is not a commit of this repository" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out/tree" "$out/reference/source"
out=$(cd "$out" && pwd)
git archive "$reference" | tar -x -C "$out/reference/source"

# SYNTHESIS
# Each tree is synthesized in its own folder from its own Makefile's source
# list, so that it reads its own tables. The netlist is written without
# attributes, because the src attributes carry source line numbers.
synthesize() {
    local root=$1 folder=$2 rtl
    rtl=$(make -s --no-print-directory -C "$root" -f Makefile -f - print-rtl <<< 'print-rtl: ; @echo $(RTL)') \
        || { echo "netlist-identity: no source list from $root/Makefile" >&2; return 1; }
    [ -n "$rtl" ] || { echo "netlist-identity: $root/Makefile lists no RTL" >&2; return 1; }
    (cd "$root" && yosys -q -l "$folder/yosys.log" -p "read_slang --top $top flow/ecp5_cells.sv $rtl; \
        synth_ecp5 -nowidelut -top $top; tee -q -o $folder/stat.txt stat; write_verilog -noattr $folder/netlist.v") \
        > "$folder/synthesis.txt" 2>&1 \
        || { echo "netlist-identity: synthesis in $root failed, see $folder/yosys.log" >&2; return 1; }
}

status=0
if [ "$jobs" -ge 2 ]; then
    synthesize . "$out/tree" & tree_job=$!
    synthesize "$out/reference/source" "$out/reference" & reference_job=$!
    wait $tree_job || status=1
    wait $reference_job || status=1
else
    synthesize . "$out/tree" && synthesize "$out/reference/source" "$out/reference" || status=1
fi
[ $status = 0 ] || exit 1

# CELL COUNTS
# The rows under the cell total of the top module, one "cell count" line each
cells() {
    awk -v top="=== $top ===" '
        $0 == top { inside = 1; next }
        inside && / cells$/ { listing = 1; print "cells", $1; next }
        listing && NF == 2 && $1 ~ /^[0-9]+$/ { print $2, $1; next }
        listing { exit }' "$1" | sort
}
for side in tree reference; do
    [ -s "$out/$side/netlist.v" ] || { echo "netlist-identity: no netlist in $out/$side" >&2; exit 1; }
    cells "$out/$side/stat.txt" > "$out/$side/cells.txt"
    grep -q "^cells " "$out/$side/cells.txt" || { echo "netlist-identity: no cell table in $out/$side/stat.txt" >&2; exit 1; }
done

printf "%-18s %10s %10s\n" cell tree "$reference"
join -a 1 -a 2 -e 0 -o 0,1.2,2.2 "$out/tree/cells.txt" "$out/reference/cells.txt" \
    | awk '{ printf "%-18s %10s %10s%s\n", $1, $2, $3, ($2 == $3 ? "" : "  differs") }'

# NETLISTS
tree_sum=$(md5sum < "$out/tree/netlist.v" | cut -d" " -f1)
reference_sum=$(md5sum < "$out/reference/netlist.v" | cut -d" " -f1)
echo "netlist MD5 tree       $tree_sum"
echo "netlist MD5 $reference  $reference_sum"
if [ "$tree_sum" = "$reference_sum" ]; then
    echo "PASS: the shipping netlist of the working tree is that of $reference"
else
    echo "FAIL: the shipping netlist of the working tree differs from that of $reference"
    exit 1
fi
