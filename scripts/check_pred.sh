#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_pred.sh : predictor model, ROM and unit testbench checks
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases/pred
rtl=rtl
build=$root/build/pred/check
while [ $# -gt 0 ]; do
    case $1 in
        --cases) cases=$(cd "$2" && pwd); shift 2 ;;
        --rtl)   rtl=$(cd "$2" && pwd); shift 2 ;;
        --build) build=$(mkdir -p "$2" && cd "$2" && pwd); shift 2 ;;
        *)       echo "usage: $0 [--cases DIR] [--rtl DIR] [--build DIR]" >&2; exit 2 ;;
    esac
done
rm -rf "$build"
mkdir -p "$build"
cd "$root"

# Model against a double evaluation
python3 model/kfp_pred.py

# ROM table against the formula
python3 model/kfp_pred.py --rom-check "$rtl/kfp_pred_rom.sv"

# Committed vectors must be what the model writes today
python3 model/kfp_pred.py --vectors "$build/cases" > /dev/null
for file in "$build"/cases/*.hex; do
    if ! cmp -s "$file" "tests/cases/pred/$(basename "$file")"; then
        echo "FAIL: tests/cases/pred/$(basename "$file") differs from the model's output" >&2
        exit 1
    fi
done

# Unit testbench
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module kfp_pred_tb -Mdir "$build/obj" -o kfp_pred_tb \
    sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
    "$rtl"/kfp_sram_256x64.sv "$rtl"/kfp_sram_64x256.sv \
    "$rtl"/kfp_mul_wide.sv "$rtl"/kfp_mul16.sv \
    "$rtl"/kfp_pred_rom.sv "$rtl"/kfp_pred_return.sv "$rtl"/kfp_pred_transition.sv \
    "$rtl"/kfp_pred_basis.sv "$rtl"/kfp_pred_mac.sv "$rtl"/kfp_pred_outbuf.sv \
    "$rtl"/kfp_pred_output.sv "$rtl"/kfp_pred_cfg.sv "$rtl"/kfp_pred.sv \
    tests/unit/pred/kfp_pred_tb.sv > "$build/verilator.log" 2>&1 \
    || { tail -20 "$build/verilator.log" >&2; echo "FAIL: testbench build" >&2; exit 1; }

status=0
for name in pred_n3 pred_n0 pred_n7; do
    log=$build/$name.log
    if "$build/obj/kfp_pred_tb" "+case=$cases/$name" +seed=1 > "$log" 2>&1 \
        && grep -q "^PASS" "$log"; then
        grep "^FIGURE\|^PASS" "$log"
    else
        grep "^FAIL\|^FIGURE\|Error\|error" "$log" | head -20
        echo "FAIL: $name" >&2
        status=1
    fi
done

# Outputs against the formula in double precision, transitions above 1 included
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module kfp_pred_float_tb -Mdir "$build/float_obj" -o kfp_pred_float_tb \
    sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
    "$rtl"/kfp_sram_256x64.sv "$rtl"/kfp_sram_64x256.sv \
    "$rtl"/kfp_mul_wide.sv "$rtl"/kfp_mul16.sv \
    "$rtl"/kfp_pred_rom.sv "$rtl"/kfp_pred_return.sv "$rtl"/kfp_pred_transition.sv \
    "$rtl"/kfp_pred_basis.sv "$rtl"/kfp_pred_mac.sv "$rtl"/kfp_pred_outbuf.sv \
    "$rtl"/kfp_pred_output.sv "$rtl"/kfp_pred_cfg.sv "$rtl"/kfp_pred.sv \
    tests/unit/pred/kfp_pred_float_tb.sv > "$build/float_verilator.log" 2>&1 \
    || { tail -20 "$build/float_verilator.log" >&2; echo "FAIL: float testbench build" >&2; exit 1; }

float=$build/float
python3 tests/unit/pred/pred_float.py write "$float" > /dev/null
for name in float_n6 float_n3 float_n7 float_n0; do
    if ! "$build/float_obj/kfp_pred_float_tb" "+case=$float/$name" "+dump=$float/${name}_dump.txt" \
        > "$build/$name.log" 2>&1 || ! grep -q "^DONE" "$build/$name.log"; then
        tail -5 "$build/$name.log"
        echo "FAIL: $name did not finish" >&2
        status=1
    fi
done
python3 tests/unit/pred/pred_float.py compare "$float" || status=1
exit $status
