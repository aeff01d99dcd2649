#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="${BUILD:-$root/build/pins}"
mkdir -p "$build"
cd "$root"

sources=$(make -s --no-print-directory -f Makefile -f - print-sources <<'END'
print-sources: ; @echo $(RTL) $(SIM_MODELS)
END
)
[ -n "$sources" ] || { echo "no sources from the Makefile" >&2; exit 1; }

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN \
    -j 2 --timescale 1ns/1ps -Irtl/tables --top-module pins_tb -Mdir "$build/obj" -o pins_tb \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
    $sources tb/unit/top/pins_tb.sv > "$build/build.log" 2>&1 \
    || { grep -A3 '%Error' "$build/build.log" >&2; exit 1; }
"$build/obj/pins_tb" +verilator+seed+"${SEED:-1}" | tee "$build/sim.log"
grep -q "^PASS" "$build/sim.log"
