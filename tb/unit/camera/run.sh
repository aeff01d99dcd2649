#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD:-$root/build/camera}"
tables="$root/rtl/tables"
test="${1:-all}"
controller="${CONTROLLER:-rtl/camera/camera_controller.sv}"   # a broken copy can be tested in its place
mkdir -p "$build"
cd "$root"

if [ ! -f "$tables/lns_add.hex" ] || [ ! -f "$tables/log2_mant.hex" ]; then
    echo "missing ROM tables in $tables" >&2
    exit 1
fi

# IMAGE=update builds the tone unit with the flicker statistics gate and marks
# pixels of flicker tiles in its vectors.
image="${IMAGE:-shipping}"
case "$image" in
    shipping) defines=(); flicker_option="" ;;
    update)   defines=(-DFLICKER_UPDATE); flicker_option="--flicker" ;;
    *)        echo "IMAGE must be shipping or update" >&2; exit 2 ;;
esac

run_tone() {
    vectors="${VECTORS:-$build/tone_vectors_$image.txt}"
    if [ -z "${VECTORS:-}" ]; then
        python3 tb/unit/camera/tone_vectors.py "$vectors" --seed "${SEED:-1}" --frames 60 $flicker_option
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
        --top-module tone_unit_tb -Mdir "$build/tone_obj_$image" -o tone_unit_tb \
        -GVECTORS="\"$vectors\"" -GLNS_ADD_FILE="\"$tables/lns_add.hex\"" -GSEED="${SEED:-1}" \
        "${defines[@]}" \
        rtl/lane/lane_pkg.sv rtl/camera/camera_pkg.sv rtl/camera/tone_unit.sv \
        tb/unit/camera/tone_unit_tb.sv > "$build/tone_build_$image.log" 2>&1 \
        || { grep -A3 '%Error' "$build/tone_build_$image.log" >&2; exit 1; }
    "$build/tone_obj_$image/tone_unit_tb"
}

run_controller() {
    vectors="${VECTORS:-$build/controller_vectors}"
    if [ -z "${VECTORS:-}" ]; then
        python3 tb/unit/camera/controller_vectors.py "$vectors" --seed "${SEED:-1}"
    fi
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 \
        --top-module camera_controller_tb -Mdir "$build/controller_obj" -o camera_controller_tb \
        -GVECTORS="\"$vectors\"" -GLOG2_MANT_FILE="\"$tables/log2_mant.hex\"" -GSTALLS="${STALLS:-1}" -GSEED="${SEED:-1}" \
        rtl/lane/lane_pkg.sv rtl/camera/camera_pkg.sv \
        rtl/camera/small_fifo.sv rtl/memory/skid_buffer.sv "$controller" \
        tb/unit/camera/camera_controller_tb.sv > "$build/controller_build.log" 2>&1 \
        || { grep -A3 '%Error' "$build/controller_build.log" >&2; exit 1; }
    "$build/controller_obj/camera_controller_tb"
}

case "$test" in
    tone) run_tone ;;
    controller) run_controller ;;
    all) run_tone; run_controller ;;
    *) echo "unknown test $test" >&2; exit 2 ;;
esac
