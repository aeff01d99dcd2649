#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cases=()
simulator=verilator
netlist=""
coverage=0
dump=0
design=()
plusargs=()
jobs=0
threads=1
runs="$root/build/tb/runs"
build_name=""
image=shipping
traces=""

while [ $# -gt 0 ]; do
    case "$1" in
        --sim) simulator=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --coverage) coverage=1; shift ;;
        --dump) dump=1; shift ;;
        --design) design+=("$2"); shift 2 ;;
        --plusarg) plusargs+=("$2"); shift 2 ;;
        --jobs) jobs=$2; shift 2 ;;
        --threads) threads=$2; shift 2 ;;
        --out) runs=$2; shift 2 ;;
        --build) build_name=$2; shift 2 ;;
        --image) image=$2; shift 2 ;;
        --memory-trace) traces=$2; shift 2 ;;
        -*) echo "run.sh: unknown option $1" >&2; exit 2 ;;
        *) cases+=("$1"); shift ;;
    esac
done

[ ${#cases[@]} -gt 0 ] || { echo "usage: run.sh CASE_DIR... [--sim verilator|icarus] [--netlist FILE] [--coverage] [--dump] [--jobs N] [--threads N] [--out DIR] [--build NAME] [--image shipping|update] [--memory-trace DIR]" >&2; exit 2; }
[[ "$jobs" =~ ^[0-9]+$ && "$threads" =~ ^[1-9][0-9]*$ ]] || { echo "run.sh: --jobs and --threads take a number" >&2; exit 2; }
if [ "$threads" != 1 ] && [ "$simulator" != verilator ]; then
    echo "run.sh: --threads needs Verilator" >&2
    exit 2
fi
mkdir -p "$runs"
runs=$(cd "$runs" && pwd)
if [ -n "$traces" ]; then
    mkdir -p "$traces"
    traces=$(cd "$traces" && pwd)
fi
for index in "${!cases[@]}"; do
    [ -d "${cases[$index]}" ] || { echo "run.sh: case folder '${cases[$index]}' not found" >&2; exit 2; }
    cases[$index]=$(cd "${cases[$index]}" && pwd)
done
case "$simulator" in verilator|icarus) ;; *) echo "run.sh: unknown simulator $simulator" >&2; exit 2 ;; esac
# The update image is built with FLICKER_UPDATE defined, the testbench too.
case "$image" in
    shipping) image_defines=() ;;
    update)   image_defines=(-DFLICKER_UPDATE) ;;
    *) echo "run.sh: --image takes shipping or update" >&2; exit 2 ;;
esac
if [ "$coverage" = 1 ] && [ "$simulator" != verilator ]; then
    echo "run.sh: coverage needs Verilator" >&2
    exit 2
fi

# SOURCES
testbench=("$root"/tb/top/sensor_model.sv "$root"/tb/top/hyperram_model.sv "$root"/tb/top/flash_model.sv "$root"/tb/top/spi_device_model.sv \
           "$root"/tb/top/reset_probe.sv "$root"/tb/top/output_decoder.sv "$root"/tb/top/tb_top.sv)
if [ ${#design[@]} -gt 0 ]; then
    sources=("${design[@]}")
    variant=design
elif [ -n "$netlist" ]; then
    [ -f "$netlist" ] || { echo "run.sh: netlist $netlist not found" >&2; exit 2; }
    sources=("$netlist" "$root"/tb/top/netlist_cells.v $(ls "$root"/sim/ecp5/*.v))
    variant=netlist
else
    # The Makefile keeps the one source list, with packages in import order.
    listed=$(cd "$root" && make -s --no-print-directory -f Makefile -f - print-sources \
             <<< 'print-sources: ; @echo $(RTL) $(SIM_MODELS)') \
        || { echo "run.sh: cannot read the source list from the Makefile" >&2; exit 2; }
    sources=()
    for file in $listed; do sources+=("$root/$file"); done
    [ ${#sources[@]} -gt 0 ] || { echo "run.sh: the Makefile lists no sources" >&2; exit 2; }
    variant=rtl
fi
for file in "${sources[@]}" "${testbench[@]}"; do
    [ -f "$file" ] || { echo "run.sh: source $file missing" >&2; exit 2; }
done

build="$root/build/tb/$simulator-$variant"
[ "$image" = update ] && build="$build-update"
[ "$coverage" = 1 ] && build="$build-coverage"
[ "$threads" != 1 ] && build="$build-threads$threads"
# A run that lasts hours keeps a build of its own, so that short runs
# started meanwhile do not relink the binary under it.
[ -n "$build_name" ] && build="$root/build/tb/$build_name"
mkdir -p "$build"

# BUILD
# One build serves every case, and a lock keeps two runs from building the
# same variant at once.
exec 9> "$build/lock"
flock 9

# The yosys DP16KD is an empty black box that reads 0, so the cell models are
# copied without it and netlist_cells.v gives the block RAM its behaviour.
# The second include of the flip-flop and I/O cells is dropped as well,
# because common_sim.vh already has them and Icarus rejects the repeat.
if [ "$variant" = netlist ]; then
    awk '/^`include "cells_(ff|io)\.vh"$/ { next }
         /^\(\* blackbox \*\)$/ { held = $0; next }
         held != "" && /^module DP16KD\(/ { skip = 1; removed++ }
         held != "" { if (!skip) print held; held = "" }
         skip { if (/^endmodule/) skip = 0; next }
         { print }
         END { exit removed != 1 }' /usr/local/share/yosys/ecp5/cells_sim.v > "$build/ecp5_cells_sim.v" \
        || { echo "run.sh: no DP16KD to take out of the yosys cell models" >&2; exit 1; }
    sources+=("$build/ecp5_cells_sim.v")
fi

if [ "$simulator" = verilator ]; then
    # The netlist is compiled at -O1, because gcc at -O2 takes far longer on
    # its code (one 7.6 MB unit took 121 s at -O1 and had not finished after
    # 14 minutes at -O2).
    fast=-O2
    [ "$variant" = netlist ] && fast=-O1
    flags=(--binary --timing -j "$jobs" --timescale 1ns/1ps --top-module tb_top -I"$root"/tb/top -I"$root"/rtl/tables
           -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN "${image_defines[@]}"
           --x-assign unique --x-initial unique -Mdir "$build/obj" -o tb_top
           -MAKEFLAGS "OPT_FAST=$fast OPT_SLOW=-O1 OPT_GLOBAL=-O2")
    [ "$coverage" = 1 ] && flags+=(--coverage-line)
    [ "$threads" != 1 ] && flags+=(--threads "$threads")
    [ "$variant" = netlist ] && flags+=(-I/usr/local/share/yosys/ecp5 -DNETLIST)
    verilator "${flags[@]}" "${sources[@]}" "${testbench[@]}" > "$build/build.log" 2>&1 \
        || { tail -40 "$build/build.log"; echo "run.sh: Verilator build failed" >&2; exit 1; }
    # Verilator keeps the first of two modules with one name and only warns.
    if [ "$variant" = netlist ] && grep -F -f <(sed -n "s/^module \\\\\{0,1\}\([^ (]*\).*/Duplicate declaration of module: '\1'/p" \
            "$root"/tb/top/netlist_cells.v) "$build/build.log"; then
        echo "run.sh: a model of netlist_cells.v is also defined elsewhere" >&2
        exit 1
    fi
    simulation=("$build/obj/tb_top" +verilator+seed+1 "${plusargs[@]}")
else
    # Icarus does not parse every construct of the RTL, so the RTL is first
    # elaborated by yosys into plain Verilog, with the ECP5 primitives kept
    # as black boxes for the behavioral models.
    if [ "$variant" = rtl ]; then
        rtl_sources=()
        for file in "${sources[@]}"; do case "$file" in *.sv) rtl_sources+=("$file") ;; esac; done
        (cd "$root" && TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "read_slang ${image_defines[*]} --top gangtok_hdr_top \
            $root/flow/ecp5_cells.sv ${rtl_sources[*]}; hierarchy -top gangtok_hdr_top; proc; bwmuxmap; opt_clean; \
            write_verilog -noattr $build/elaborated.v") > "$build/build.log" 2>&1 \
            || { tail -40 "$build/build.log"; echo "run.sh: yosys elaboration failed" >&2; exit 1; }
        # The frame store burst buffer is a DP16KD under SYNTHESIS, which
        # yosys defines here too, so the block RAM model comes along.
        sources=("$build/elaborated.v" "$root"/tb/top/netlist_cells.v $(ls "$root"/sim/ecp5/*.v))
    fi
    defines=("${image_defines[@]}")
    [ "$variant" = netlist ] && defines+=(-DNETLIST)
    [ "$variant" = rtl ] && defines+=(-DELABORATED)
    iverilog -g2012 "${defines[@]}" -o "$build/tb_top.vvp" -s tb_top -I"$root"/tb/top -I"$root"/rtl/tables -I/usr/local/share/yosys/ecp5 \
        "${testbench[@]}" "${sources[@]}" >> "$build/build.log" 2>&1 \
        || { tail -40 "$build/build.log"; echo "run.sh: Icarus build failed" >&2; exit 1; }
    simulation=(vvp -n "$build/tb_top.vvp" "${plusargs[@]}")
fi

# RUN
run_folder() {
    local folder="$runs/$(basename "$1")-$simulator-$variant"
    [ "$image" = update ] && folder="$folder-update"
    [ "$coverage" = 1 ] && folder="$folder-coverage"
    [ "$threads" != 1 ] && folder="$folder-threads$threads"
    echo "$folder"
}

run_case() {
    local case_dir=$1
    local run_dir
    run_dir=$(run_folder "$case_dir")
    mkdir -p "$run_dir"
    local command=("${simulation[@]}" +case="$case_dir")
    [ "$dump" = 1 ] && command+=(+dump="$run_dir")
    if [ -n "$traces" ]; then
        rm -f "$traces/$(basename "$case_dir").txt"
        command+=(+memory_trace="$traces/$(basename "$case_dir").txt")
    fi
    [ "$coverage" = 1 ] && command+=(+verilator+coverage+file+"$run_dir/coverage.dat")
    local start status summary
    start=$(date +%s)
    status=0
    (cd "$root" && "${command[@]}") > "$run_dir/sim.log" 2>&1 || status=$?
    summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$run_dir/sim.log" | tail -1 || true)
    if [ -z "$summary" ]; then
        summary="no summary, simulator exit status $status"
    elif [ "$status" != 0 ]; then
        summary="$summary, simulator exit status $status"
    fi
    echo "$summary ($(basename "$case_dir"), $simulator, $variant, $image, $(( $(date +%s) - start )) s)" > "$run_dir/summary.txt"
}

# With --jobs 0 every case runs at once, otherwise at most that many.
pids=()
for case_dir in "${cases[@]}"; do
    if [ "$jobs" -gt 0 ]; then
        while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n || true; done
    fi
    run_case "$case_dir" &
    pids+=($!)
done
for pid in "${pids[@]}"; do wait "$pid" || true; done

failed=0
for case_dir in "${cases[@]}"; do
    run_dir=$(run_folder "$case_dir")
    grep -E '^(MISMATCH|MISSING|ERROR)' "$run_dir/sim.log" | head -20 || true
    grep -E '^FAIL' "$run_dir/sim.log" || true
    summary=$(cat "$run_dir/summary.txt" 2>/dev/null || echo "no summary ($(basename "$case_dir"))")
    echo "$summary, log in $run_dir/sim.log"
    case "$summary" in
        *" 0 failed ("*) ;;
        *) failed=1 ;;
    esac
done

# COVERAGE
if [ "$coverage" = 1 ]; then
    data=()
    for case_dir in "${cases[@]}"; do
        file="$(run_folder "$case_dir")/coverage.dat"
        [ -f "$file" ] || { echo "run.sh: no coverage data in $file" >&2; exit 1; }
        data+=("$file")
    done
    verilator_coverage --write-info "$build/coverage.info" "${data[@]}"
    awk -v root="$root/rtl/" '
        /^SF:/ { keep = index(substr($0, 4), root) == 1 }
        keep && /^DA:/ { split(substr($0, 4), field, ","); total++; if (field[2] > 0) hit++ }
        END {
            if (total == 0) { print "run.sh: no RTL lines in the coverage data" > "/dev/stderr"; exit 1 }
            printf "RTL line coverage: %d of %d lines, %.1f %%\n", hit, total, 100 * hit / total
        }' "$build/coverage.info" | tee "$build/coverage.txt"
fi

exit $failed
