#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

RTL_DIR=${RTL_DIR:-rtl/common}   # a broken copy can be tested in its place
BUILD=${BUILD:-build/common-tests}
TB=tb/unit/common

for tool in iverilog vvp timeout; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; echo "0 passed, 1 failed"; exit 2; }
done
mkdir -p "$BUILD"

passed=0
failed=0

# compile NAME TOP FLAGS..., then run NAME PLUSARGS...
compile() {
    local name=$1 top=$2
    shift 2
    if ! iverilog -g2012 -Wall -Wno-timescale -o "$BUILD/$name.vvp" "$@" "$TB/$top.sv" \
            "$RTL_DIR/sync_bits.sv" "$RTL_DIR/reset_sync.sv" \
            "$RTL_DIR/async_fifo.sv" "$RTL_DIR/handshake_sync.sv" > "$BUILD/$name.compile.log" 2>&1; then
        echo "FAIL $name (compile)"
        tail -20 "$BUILD/$name.compile.log"
        failed=$((failed + 1))
        return 1
    fi
}

run() {
    local name=$1 image=$2
    shift 2
    local log="$BUILD/$name.log"
    timeout 600 vvp -n "$BUILD/$image.vvp" "$@" > "$log" 2>&1
    local status=$?
    if [ $status -eq 0 ] && grep -q "^TEST PASSED" "$log" && ! grep -q "^ERROR" "$log"; then
        echo "PASS $name: $(grep -v -e '^TEST' -e 'finish called' "$log" | tail -1)"
        passed=$((passed + 1))
    else
        echo "FAIL $name (exit $status)"
        grep -e "^ERROR" -e "^TEST" "$log" | head -12
        grep -q "^TEST" "$log" || echo "  no final check in $log"
        failed=$((failed + 1))
    fi
}

# RESET AND LEVEL SYNCHRONIZERS
compile reset_sync reset_sync_tb && run reset_sync reset_sync
compile sync_bits_2 sync_bits_tb -Psync_bits_tb.STAGES=2 && run sync_bits_2 sync_bits_2
compile sync_bits_3 sync_bits_tb -Psync_bits_tb.STAGES=3 && run sync_bits_3 sync_bits_3

# ASYNC FIFO
if compile async_fifo async_fifo_tb; then
    run fifo_fast_write async_fifo +write_period_ps=6730 +read_period_ps=11100 +seed=1
    run fifo_fast_read async_fifo +write_period_ps=11100 +read_period_ps=6730 +seed=2
    run fifo_near_equal async_fifo +write_period_ps=10000 +read_period_ps=10030 +seed=3
    run fifo_near_equal_reverse async_fifo +write_period_ps=10030 +read_period_ps=10000 +seed=4
    run fifo_short_reset_fast_write async_fifo +write_period_ps=6730 +read_period_ps=11100 +seed=5 +short_resets=1
    run fifo_short_reset_fast_read async_fifo +write_period_ps=11100 +read_period_ps=6730 +seed=6 +short_resets=1
    run fifo_exact_depth async_fifo +write_period_ps=6730 +read_period_ps=11100 +seed=8 +exact_depth=1
    run fifo_slow_read async_fifo +write_period_ps=6730 +read_period_ps=67300 +seed=9
fi
if compile async_fifo_512 async_fifo_tb -Pasync_fifo_tb.DEPTH_LOG2=9; then
    run fifo_depth_512 async_fifo_512 +write_period_ps=6730 +read_period_ps=11100 +seed=7
    run fifo_depth_512_slow_read async_fifo_512 +write_period_ps=6730 +read_period_ps=67300 +seed=10
fi

# HANDSHAKE
if compile handshake_sync handshake_sync_tb; then
    run handshake_fast_source handshake_sync +source_period_ps=6730 +destination_period_ps=11100 +seed=1
    run handshake_fast_destination handshake_sync +source_period_ps=11100 +destination_period_ps=6730 +seed=2
    run handshake_near_equal handshake_sync +source_period_ps=10000 +destination_period_ps=10030 +seed=3
    run handshake_short_reset_fast_source handshake_sync +source_period_ps=6730 +destination_period_ps=11100 +seed=4 +short_resets=1
    run handshake_short_reset_fast_destination handshake_sync +source_period_ps=11100 +destination_period_ps=6730 +seed=5 +short_resets=1
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
