#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD:-$root/build/guard}"
guard="${GUARD:-$root/rtl/camera/receiver_guard.sv}"   # a broken copy can be tested in its place
mkdir -p "$build"
cd "$root"

for tool in iverilog vvp; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool" >&2; exit 2; }
done

iverilog -g2012 -Wall -Wno-timescale -o "$build/receiver_guard_tb.vvp" \
    rtl/common/sync_bits.sv "$guard" tb/unit/guard/receiver_guard_tb.sv \
    > "$build/compile.log" 2>&1 || { cat "$build/compile.log" >&2; exit 1; }

vvp -n "$build/receiver_guard_tb.vvp" | tee "$build/run.log"
grep -q '^[0-9]* passed, 0 failed$' "$build/run.log"
