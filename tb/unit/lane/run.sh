#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/lane/unit}
TABLES=${TABLES:-rtl/tables}
CASES=("$@")
if [ ${#CASES[@]} -eq 0 ]; then
    CASES=(small wide full reset)
fi

python3 -m model.tables --check "$TABLES"

mkdir -p "$BUILD"
for name in "${CASES[@]}"; do
    python3 tb/unit/lane/make_vectors.py "$BUILD/vectors" --case "$name" > "$BUILD/vectors_$name.log"
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_merge_lane -Mdir "$BUILD/obj" \
    -GTABLE_DIRECTORY="\"$(realpath "$TABLES")/\"" \
    rtl/lane/lane_pkg.sv rtl/lane/lane_rom.sv rtl/lane/lane_table_ram.sv \
    rtl/lane/lane_delay_ram.sv rtl/lane/lane_normalize.sv rtl/lane/lane_weight.sv \
    rtl/lane/lane_window.sv rtl/lane/lane_divider.sv rtl/lane/lane_merge.sv \
    rtl/lane/merge_lane.sv tb/unit/lane/tb_merge_lane.sv > "$BUILD/verilator.log" 2>&1 \
    || { tail -40 "$BUILD/verilator.log"; exit 1; }

status=0
for name in "${CASES[@]}"; do
    if "$BUILD/obj/Vtb_merge_lane" +vectors="$BUILD/vectors/$name" > "$BUILD/run_$name.log" 2>&1 \
            && grep -q "^PASS" "$BUILD/run_$name.log"; then
        echo "lane $name: $(grep '^PASS' "$BUILD/run_$name.log")"
    else
        echo "lane $name: FAIL"
        tail -25 "$BUILD/run_$name.log"
        status=1
    fi
done
exit $status
