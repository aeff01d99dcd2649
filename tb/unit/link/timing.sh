#!/bin/sh
# Out-of-context timing of the link units on LFE5U-85F-8 CABGA554.
set -u
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
SEED=${SEED:-1}
OUT=$ROOT/build/link/timing/seed$SEED
mkdir -p "$OUT"
cd "$OUT" || exit 1
export TMPDIR=/tmp
COMMON="$ROOT/rtl/common/sync_bits.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/async_fifo.sv $ROOT/rtl/common/handshake_sync.sv $ROOT/rtl/link/link_pkg.sv"
status=0

# unit, sources, clock:MHz pairs
run() {
    unit=$1
    sources=$2
    shift 2
    : > "${unit}_clocks.py"
    for clock in "$@"; do
        echo "ctx.addClock(\"${clock%%:*}\", ${clock##*:})" >> "${unit}_clocks.py"
    done

    yosys -q -l "${unit}_yosys.log" -p "read_slang $ROOT/flow/ecp5_cells.sv $COMMON $sources --top $unit; synth_ecp5 -nowidelut -top $unit -json $unit.json; tee -q -o ${unit}_stat.txt stat" \
        || { echo "FAIL $unit: yosys"; status=1; return; }
    nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$SEED" \
        --json "$unit.json" --pre-pack "${unit}_clocks.py" --log "${unit}_pnr_seed$SEED.log" > /dev/null 2>&1

    for clock in "$@"; do
        name=${clock%%:*}
        line=$(grep "Max frequency for clock *'$name'" "${unit}_pnr_seed$SEED.log" | tail -1)
        if [ -z "$line" ]; then
            echo "FAIL $unit: no frequency reported for $name"
            status=1
            continue
        fi
        echo "$unit $(echo "$line" | sed 's/^[A-Za-z]*: //')"
        case $line in *PASS*) ;; *) status=1 ;; esac
    done
    grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C|TRELLIS_DPR16X4)$" "${unit}_stat.txt" | tr -s ' ' | sed "s/^/$unit /"
}

RX="$ROOT/rtl/link/link_eye_trainer.sv $ROOT/rtl/link/link_word_aligner.sv $ROOT/rtl/link/link_sync_decoder.sv $ROOT/rtl/link/link_receiver_core.sv"
run link_receiver_core "$RX" cam_clock:200 merge_clock:120
run link_serializer_core "$ROOT/rtl/link/link_serializer_core.sv" bit_clock:200 pix_clock:67
run output_framer "$ROOT/rtl/link/output_framer.sv" pix_clock:67 merge_clock:120
run output_timing "$ROOT/rtl/link/output_timing.sv" pix_clock:67
exit $status
