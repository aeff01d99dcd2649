#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

# IMAGE=update builds the lane with the flicker rule and adds its cases.
IMAGE=${IMAGE:-shipping}
case "$IMAGE" in
    shipping) DEFINES=(); DEFAULT_CASES=(small wide full reset) ;;
    update)   DEFINES=(-DFLICKER_UPDATE); DEFAULT_CASES=(small wide full reset flicker_tiles flicker_narrow flicker_full flicker_edges flicker_tall flicker_votes) ;;
    *)        echo "IMAGE must be shipping or update"; exit 1 ;;
esac

BUILD=${BUILD:-build/lane/$IMAGE}
TABLES=${TABLES:-rtl/tables}
CASES=("$@")
if [ ${#CASES[@]} -eq 0 ]; then
    CASES=("${DEFAULT_CASES[@]}")
fi

python3 -m model.tables --check "$TABLES"

mkdir -p "$BUILD"
for name in "${CASES[@]}"; do
    python3 tb/unit/lane/make_vectors.py "$BUILD/vectors" --case "$name" > "$BUILD/vectors_$name.log"
done

verilator --binary --timing -j "${JOBS:-4}" -Wno-fatal -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND \
    --top-module tb_merge_lane -Mdir "$BUILD/obj" \
    -GTABLE_DIRECTORY="\"$(realpath "$TABLES")/\"" "${DEFINES[@]}" \
    rtl/lane/lane_pkg.sv rtl/lane/lane_rom.sv rtl/lane/lane_table_ram.sv \
    rtl/lane/lane_delay_ram.sv rtl/lane/lane_normalize.sv rtl/lane/lane_weight.sv \
    rtl/lane/lane_window.sv rtl/lane/lane_divider.sv rtl/lane/lane_merge.sv \
    rtl/lane/lane_flicker_map.sv rtl/lane/lane_tile_position.sv rtl/lane/lane_tile_counts.sv rtl/lane/lane_flicker.sv \
    rtl/lane/merge_lane.sv tb/unit/lane/tb_merge_lane.sv > "$BUILD/verilator.log" 2>&1 \
    || { tail -40 "$BUILD/verilator.log"; exit 1; }

# The flicker map reports an order fault with $error, which does not stop
# the run, so the log is searched for it as well.
status=0
for name in "${CASES[@]}"; do
    if "$BUILD/obj/Vtb_merge_lane" +vectors="$BUILD/vectors/$name" > "$BUILD/run_$name.log" 2>&1 \
            && grep -q "^PASS" "$BUILD/run_$name.log" && ! grep -q "lane_flicker:" "$BUILD/run_$name.log"; then
        echo "lane $IMAGE $name: $(grep '^PASS' "$BUILD/run_$name.log")"
    else
        echo "lane $IMAGE $name: FAIL"
        grep -m 5 "lane_flicker:" "$BUILD/run_$name.log" || true
        tail -25 "$BUILD/run_$name.log"
        status=1
    fi
done
exit $status
