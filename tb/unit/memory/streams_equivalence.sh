#!/bin/sh
set -eu
reference=$1
depth=${2:-14}
out=$3
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

git -C "$root" show "$reference:rtl/memory/frame_store_streams.sv" \
    | sed 's/^module frame_store_streams (/module frame_store_streams_reference (/' > "$out/reference.sv"
grep -q "^module frame_store_streams_reference (" "$out/reference.sv" || { echo "FAIL no streams module at $reference"; exit 1; }

# Without SYNTHESIS the burst buffer is an inferred memory that sat can take.
# Asynchronous resets become synchronous on both sides alike, and registers
# without reset start at zero on both sides.
status=0
timeout 1800 yosys -q -l "$out/yosys.log" -p "
    read_slang --no-synthesis-define --top streams_gold --top streams_gate \
        $root/rtl/memory/burst_ram.sv $root/rtl/memory/skid_buffer.sv $root/rtl/memory/frame_store_streams.sv \
        $out/reference.sv $here/streams_miter.sv
    proc; memory; opt_clean; async2sync
    miter -equiv -flatten -make_outputs streams_gold streams_gate miter
    hierarchy -top miter; opt -fast
    sat -verify -seq $depth -set-at 1 in_mem_reset 1 -set-init-zero -prove trigger 0 -show-ports -timeout 1500 miter" \
    > /dev/null 2>&1 || status=$?

if grep -q "SAT proof finished - no model found: SUCCESS" "$out/yosys.log" && [ "$status" -eq 0 ]; then
    echo "PASS streams match $reference for $depth cycles after a memory reset"
else
    grep -m1 "SAT proof finished\|did time out\|ERROR" "$out/yosys.log" || true
    echo "FAIL streams differ from $reference or the check did not finish (exit $status, see $out/yosys.log)"
    exit 1
fi
