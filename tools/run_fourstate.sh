#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_fourstate.sh : four-state simulation after reset, in poppy
# ---------------------------------------------------------------------------
# Usage: tools/run_fourstate.sh [FOLDER]   (files in FOLDER replace the RTL
# files of the same name, to show the check failing on a changed design)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=build/fourstate
rm -rf "$work"
mkdir -p "$work"

command -v poppy > /dev/null || { echo "run_fourstate: FAIL, poppy not found" >&2; exit 1; }

# File list, with replacements
python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > "$work/rtl.list"
: > "$work/files.f"
while read -r file; do
    if [ $# -gt 0 ] && [ -f "$1/$(basename "$file")" ]; then
        echo "$1/$(basename "$file")" >> "$work/files.f"
    else
        echo "$file" >> "$work/files.f"
    fi
done < "$work/rtl.list"
ls sim/*.sv >> "$work/files.f"
echo tests/fourstate/kfp_fourstate_tb.sv >> "$work/files.f"

# Four-state run: every flop and memory starts unknown
status=0
poppy sim -f "$work/files.f" --top kfp_fourstate_tb --seed 1 > "$work/sim.log" 2>&1 || status=$?
grep -E "FOURSTATE|unknown control|Error|error" "$work/sim.log" | head -n 12 || true
if [ "$status" -ne 0 ] || ! grep -q "^FOURSTATE PASS" "$work/sim.log"; then
    echo "run_fourstate: FAIL, see $work/sim.log" >&2
    exit 1
fi
