#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_scan_shift.sh : scan chain checks and shift simulation in poppy
# ---------------------------------------------------------------------------
# Usage: tools/run_scan_shift.sh [--stage final|cts|place] [--limit FLOPS]
#                                [--netlist FILE] [LEVEL ...]
# (default: the final stage of kfp_tile kfp_pred kfp_top; --netlist replaces
# the level's own netlist, for one level)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/scan_shift
threads=${THREADS:-4}

stage=final
limit=3300
netlist=""
while [ $# -gt 0 ]; do
    case $1 in
        --stage|--limit|--netlist)
            [ $# -ge 2 ] || { echo "run_scan_shift: FAIL, $1 needs a value" >&2; exit 1; } ;;
    esac
    case $1 in
        --stage)   stage=$2 ;;
        --limit)   limit=$2 ;;
        --netlist) netlist=$2 ;;
        -*)        echo "run_scan_shift: FAIL, unknown option $1" >&2; exit 1 ;;
        *)         break ;;
    esac
    shift 2
done
case $stage in
    final|cts|place) ;;
    *) echo "run_scan_shift: FAIL, --stage takes final, cts or place" >&2; exit 1 ;;
esac
if ! [[ $limit =~ ^[0-9]+$ ]]; then
    echo "run_scan_shift: FAIL, --limit takes a flop count" >&2
    exit 1
fi
levels=("$@")
[ ${#levels[@]} -gt 0 ] || levels=(kfp_tile kfp_pred kfp_top)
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
clock_gate=sim/ICGx2_ASAP7_75t_L.sv

# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
failed=0
for level in "${levels[@]}"; do
    out=$work/$level
    rm -rf "$out"
    mkdir -p "$out"
    start=$(date +%s%N)

    # The top always takes the partitions' routed netlists, whose abstracts
    # it was built from.
    partitions=()
    [ "$level" = kfp_top ] && partitions=(kfp_tile kfp_pred)
    partition_netlists=()
    abstracts=()
    for partition in "${partitions[@]}"; do
        partition_netlists+=("build/$partition/final/$partition.v")
        abstracts+=("build/$partition/abstract/$partition.lef")
    done

    report=build/$level/scan/chains.txt
    def=build/$level/$stage/$stage.def
    if [ -n "$netlist" ]; then
        sources=("$netlist")
    elif [ "$stage" = final ]; then
        sources=("build/$level/final/$level.v")
    else
        sources=("$def" "${abstracts[@]}")
    fi
    for file in "$report" "${partition_netlists[@]}" "${sources[@]}"; do
        [ -f "$file" ] || { echo "$level: FAIL, $file not found"; failed=$((failed + 1)); continue 2; }
    done

    # Netlist of the level
    if [ -n "$netlist" ]; then
        design=$out/$level.v
        cp "$netlist" "$design"
    elif [ "$stage" = final ]; then
        design=build/$level/final/$level.v
    else
        design=$out/$level.v
        if ! IN=$def OUT=$design ABSTRACTS="${abstracts[*]}" openroad -threads "$threads" -no_init -no_splash \
                -exit scripts/scan_netlist.tcl > "$out/netlist.log" 2>&1; then
            tail -n 5 "$out/netlist.log"
            echo "$level: FAIL, no netlist from $def"
            failed=$((failed + 1))
            continue
        fi
    fi

    # The tree builder resizes and clones the clock gate. Every drive has
    # the function of ICGx2, so its model is copied under each other name.
    grep -ohE '\bICGx\w+_ASAP7_75t_S?L\b' "$design" "${partition_netlists[@]}" | sort -u |
        grep -vx ICGx2_ASAP7_75t_L | while read -r cell; do
            sed "s/\bICGx2_ASAP7_75t_L\b/$cell/" "$clock_gate"
        done > "$out/clock_gates.sv"
    models=("$work/cells.v" "$clock_gate" "$out/clock_gates.sv" sim/fakeram*.sv)

    # Trace and checks. A failed check fails the level, but the simulation
    # still runs with the report's lengths.
    python3 scripts/scan_chains.py --netlist "$design" --partitions "${partition_netlists[@]}" \
        --report "$report" --models "${models[@]}" --limit "$limit" --out "$out" > "$out/trace.txt" 2>&1
    traced=$?
    cat "$out/trace.txt"
    if [ ! -f "$out/chains.svh" ] || [ ! -f "$out/dut.svh" ]; then
        echo "$level: FAIL, no testbench includes"
        failed=$((failed + 1))
        continue
    fi
    checks=$(grep -E '^CHECK [a-z]+: FAIL' "$out/trace.txt" | cut -d' ' -f2 | tr -d : | paste -sd, -)
    if [ $traced -ne 0 ] && [ -z "$checks" ]; then
        checks=trace
    fi
    figures=$(grep '^FIGURES' "$out/trace.txt" | cut -d' ' -f2-)

    # Shift simulation
    printf '%s\n' "${models[@]}" "$design" "${partition_netlists[@]}" tests/scan/scan_shift_tb.sv > "$out/files.f"
    timeout 600 poppy sim -f "$out/files.f" +incdir+"$out" --top scan_shift_tb --timescale 1ns/1ps \
        -nospecify --seed 1 --threads "$threads" --build-threads "$threads" > "$out/sim.log" 2>&1
    status=$?
    seconds=$(awk -v ns=$(($(date +%s%N) - start)) 'BEGIN { printf "%.1f", ns / 1e9 }')
    cycles=$(grep -oE '[0-9]+ shift cycles' "$out/sim.log" | head -n 1)

    grep -E '^scan_out' "$out/sim.log" | head -n 17
    if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
        grep -E 'SCAN FAIL|Error' "$out/sim.log" | head -n 4
        checks=${checks:+$checks,}simulation
    fi
    if [ -z "$checks" ]; then
        echo "$level: PASS, $figures, $cycles, $seconds s"
    else
        echo "$level: FAIL ($checks), $figures, ${cycles:-no shift cycles} (simulation exit $status), $seconds s, see $out"
        failed=$((failed + 1))
    fi
done

echo "run_scan_shift: $((${#levels[@]} - failed)) passed, $failed failed"
[ $failed -eq 0 ]
