#!/bin/bash
# Scan shift simulation
set -uo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
here="$root/tests/scan_shift"

fail() {
    echo "scan_shift: FAIL $*"
    exit 1
}

usage="usage: tests/scan_shift/run.sh --level part|top --netlist FILE --map FILE
       [--part-netlist FILE --part-map FILE] [--work DIR] [--seed N] [--threads N]
       [--expect-fail CHANGES]"

# read options
level=""
netlist=""
map=""
part_netlist=""
part_map=""
work="$root/build/scan_shift"
seed=1
threads=4
changes=""
while [ $# -gt 0 ]; do
    [ $# -ge 2 ] || fail "$usage"
    case "$1" in
        --level) level="$2" ;;
        --netlist) netlist="$2" ;;
        --map) map="$2" ;;
        --part-netlist) part_netlist="$2" ;;
        --part-map) part_map="$2" ;;
        --work) work="$2" ;;
        --seed) seed="$2" ;;
        --threads) threads="$2" ;;
        --expect-fail) changes="$2" ;;
        *) fail "$usage" ;;
    esac
    shift 2
done
case "$level" in
    part) design=knn_part; clock_port=core_clk ;;
    top) design=knn_top; clock_port=scan_clk
         [ -n "$part_netlist" ] && [ -n "$part_map" ] || fail "the top needs --part-netlist and --part-map" ;;
    *) fail "$usage" ;;
esac

# check tools and inputs
for tool in verilator yosys python3 timeout; do
    command -v "$tool" >/dev/null 2>&1 || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
for file in "$netlist" "$map" ${part_netlist:+"$part_netlist"} ${part_map:+"$part_map"} ${changes:+"$changes"} \
        "$root/tb/knn_tb_pkg.sv" "$root/tb/fakeram_256x64.v"; do
    [ -s "$file" ] || fail "$file is missing or empty"
done
mkdir -p "$work" || fail "cannot create $work"
work="$(cd "$work" && pwd)"

# Build cell models from the Liberty of all three threshold voltages. The
# functions do not depend on the corner.
lib_dir="$FLOW_HOME/platforms/asap7/lib/NLDM"
libs=()
for group in AO INVBUF OA SIMPLE SEQ; do
    for vt in L R SL; do
        lib="$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_TT_nldm_*.lib* 2>/dev/null | head -n 1)"
        [ -n "$lib" ] || fail "no TT Liberty for $group ${vt}VT in $lib_dir"
        libs+=("$lib")
    done
done
cells="$work/cells/asap7_cells.v"
if [ ! -s "$cells" ] || [ "$(cat "$work/cells/libs.txt" 2>/dev/null)" != "${libs[*]}" ]; then
    echo "scan_shift: writing cell models from ${#libs[@]} Liberty files"
    mkdir -p "$work/cells"
    script=""
    for lib in "${libs[@]}"; do
        script+="read_liberty -ignore_miss_func $lib; "
    done
    yosys -q -l "$work/cells/yosys.log" -p "$script write_verilog -noattr $cells" >/dev/null 2>&1 \
        || fail "yosys could not write the cell models, see $work/cells/yosys.log"
    echo "${libs[*]}" > "$work/cells/libs.txt"
fi

# Generate the bench tables and the instance of the design
bench="$work/bench"
rm -rf "$bench"
echo "scan_shift: generating the $level bench from $netlist"
python3 "$here/scan_bench.py" --top "$design" --netlist "$netlist" --map "$map" \
    ${part_netlist:+--block-netlist "$part_netlist"} ${part_map:+--block-map "$part_map"} \
    --clock-port "$clock_port" --cells "$cells" --out "$bench" || fail "bench generation failed"

# build
sources=("$root/tb/knn_tb_pkg.sv" "$here/scan_shift_tb.sv" "$netlist")
[ -n "$part_netlist" ] && sources+=("$part_netlist")
sources+=("$root/tb/fakeram_256x64.v" "$cells" "$bench/extra_cells.v")
echo "scan_shift: building with Verilator, $threads threads"
start=$SECONDS
if ! timeout 2400 verilator --binary --timing -j "$threads" -O1 --x-assign unique --x-initial unique \
        -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH -Wno-COMBDLY \
        --top-module scan_shift_tb -I"$bench" -Mdir "$work/obj" -o scan_shift_sim \
        -CFLAGS -O1 "${sources[@]}" >"$work/build.log" 2>&1; then
    grep -E "%Error" "$work/build.log" | head -n 20
    fail "Verilator build failed, see $work/build.log"
fi
echo "scan_shift: build took $((SECONDS - start)) s"

# run
echo "scan_shift: shifting"
start=$SECONDS
(cd "$bench" && timeout 1800 "$work/obj/scan_shift_sim" +seed="$seed" +verilator+seed+"$seed" \
    +verilator+rand+reset+2) >"$work/sim.log" 2>&1
status=$?
echo "scan_shift: simulation took $((SECONDS - start)) s"

# Name the flops in the mismatch lines
awk 'NR == FNR { name[NR - 1] = $0; next }
     /MISMATCH flop/ { print $0, name[$4]; next }
     { print }' "$bench/names.txt" "$work/sim.log" > "$work/sim_named.log"
grep "^scan_shift:" "$work/sim_named.log"

if grep -q "^scan_shift: PASS" "$work/sim.log" && [ $status -eq 0 ]; then
    result=pass
elif grep -q "^scan_shift: FAIL" "$work/sim.log"; then
    result=fail
else
    fail "the simulation did not run to its end (exit $status), see $work/sim.log"
fi

if [ -z "$changes" ]; then
    [ $result = pass ] || fail "$design scan shift, see $work/sim_named.log"
    echo "scan_shift: PASS $design"
    exit 0
fi

# Confirm that every change to the bad netlist shows
[ $result = fail ] || fail "the simulation passes on the bad netlist"
while read -r kind name chain _; do
    case "$kind" in
        swapped)
            awk -v name="$name" '$2 == "MISMATCH" && $3 == "flop" && $NF == name { found = 1 }
                END { exit !found }' "$work/sim_named.log" || fail "swapped flop $name was not caught" ;;
        broken|reclocked)
            grep -q "^scan_shift: chain $chain (.* FAIL" "$work/sim_named.log" \
                || fail "$kind flop $name in chain $chain was not caught" ;;
        *) fail "cannot read '$kind $name' in $changes" ;;
    esac
    echo "scan_shift: caught $kind $name"
done < "$changes"
echo "scan_shift: PASS, the simulation fails on the bad netlist"
