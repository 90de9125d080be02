#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan_shift.sh : scan shift of the placed partitions in poppy
# ---------------------------------------------------------------------------
# Usage: tools/run_scan_shift.sh [--netlist FILE] [LEVEL ...]
# (default: kfp_tile kfp_pred; --netlist replaces the netlist written from
# the placed DEF, for one level)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/scan_shift
threads=${THREADS:-4}

netlist=""
if [ "${1:-}" = "--netlist" ]; then
    netlist=$2
    shift 2
fi
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(kfp_tile kfp_pred)
if [ -n "$netlist" ] && [ ${#levels[@]} -ne 1 ]; then
    echo "run_scan_shift: FAIL, --netlist takes exactly one level" >&2
    exit 1
fi

for command in poppy gatesyn openroad python3; do
    command -v "$command" > /dev/null || { echo "run_scan_shift: FAIL, $command not found" >&2; exit 1; }
done
mkdir -p "$work"

# ---------------------------------------------------------------------------
# Cell models from the slow-corner Liberty
# ---------------------------------------------------------------------------
# Clock gates and SRAMs get no model from Liberty, so theirs are taken from
# sim/.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
    libs+=(--lib "$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
           --lib "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
if ! gatesyn models "${libs[@]}" -o "$work/cells.v" > "$work/models.log" 2>&1; then
    tail -n 5 "$work/models.log"
    echo "run_scan_shift: FAIL, no cell models" >&2
    exit 1
fi
models=("$work/cells.v" sim/ICGx2_ASAP7_75t_L.sv sim/fakeram*.sv)

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
failed=0
for level in "${levels[@]}"; do
    out=$work/$level
    rm -rf "$out"
    mkdir -p "$out"
    start=$(date +%s%N)

    def=build/$level/place/place.def
    report=build/$level/scan/chains.txt
    for file in "$def" "$report"; do
        [ -f "$file" ] || { echo "$level: FAIL, $file not found"; failed=$((failed + 1)); continue 2; }
    done

    if [ -n "$netlist" ]; then
        cp "$netlist" "$out/$level.v"
    elif ! IN=$def OUT=$out/$level.v openroad -threads "$threads" -no_init -no_splash -exit \
            scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1; then
        tail -n 5 "$out/netlist.log"
        echo "$level: FAIL, no netlist from $def"
        failed=$((failed + 1))
        continue
    fi

    # A fault in the trace fails the level, but the simulation still runs
    # with the report's lengths.
    python3 scripts/scan_chains.py --netlist "$out/$level.v" --report "$report" \
        --models "${models[@]}" --out "$out" > "$out/trace.txt" 2>&1
    traced=$?
    cat "$out/trace.txt"
    if [ ! -f "$out/chains.svh" ] || [ ! -f "$out/dut.svh" ]; then
        echo "$level: FAIL, no testbench includes"
        failed=$((failed + 1))
        continue
    fi

    printf '%s\n' "${models[@]}" "$out/$level.v" tests/scan/scan_shift_tb.sv > "$out/files.f"
    timeout 600 poppy sim -f "$out/files.f" +incdir+"$out" --top scan_shift_tb --timescale 1ns/1ps \
        -nospecify --seed 1 --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
    status=$?
    seconds=$(awk -v ns=$(($(date +%s%N) - start)) 'BEGIN { printf "%.1f", ns / 1e9 }')

    grep -E '^scan_out' "$out/sim.log" | head -n 16
    if [ $status -eq 0 ] && [ $traced -eq 0 ] && grep -q '^SCAN PASS' "$out/sim.log"; then
        echo "$level: PASS,$(grep "^SCAN PASS" "$out/sim.log" | cut -d: -f2-), $seconds s"
    else
        grep -E '^SCAN FAIL|Error' "$out/sim.log" | head -n 4
        echo "$level: FAIL (trace exit $traced, simulation exit $status), $seconds s, see $out"
        failed=$((failed + 1))
    fi
done

echo "run_scan_shift: $((${#levels[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
