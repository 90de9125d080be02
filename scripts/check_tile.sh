#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_tile.sh : build and run the tile unit testbench
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_dir=$root/rtl
fold=""
standin=""
latency=0
packets=400
seed=1

while [ $# -gt 0 ]; do
  case $1 in
    --fold)    fold=$2; shift 2 ;;
    --latency) latency=1; shift ;;
    --packets) packets=$2; shift 2 ;;
    --seed)    seed=$2; shift 2 ;;
    --rtl)     rtl_dir=$(cd "$2" && pwd); shift 2 ;;
    --standin) standin=$(cd "$(dirname "$2")" && pwd)/$(basename "$2"); shift 2 ;;
    -h|--help) echo "usage: check_tile.sh [--fold N] [--latency] [--packets N] [--seed N] [--rtl DIR] [--standin FILE]"; exit 0 ;;
    *)         echo "check_tile: unknown option $1" >&2; exit 2 ;;
  esac
done

command -v verilator >/dev/null || { echo "check_tile: FAIL, verilator not found" >&2; exit 1; }

tag=fold${fold:-default}${standin:+_standin}
work=${BUILD_DIR:-$root/build}/tile/unit/$tag
mkdir -p "$work"

# Package, with FOLD overridden for this bench only
package=$rtl_dir/kfp_pkg.sv
if [ -n "$fold" ]; then
  package=$work/kfp_pkg.sv
  sed -E "s/(parameter int FOLD +=) *[0-9]+/\1 $fold/" "$rtl_dir/kfp_pkg.sv" > "$package"
  grep -Eq "parameter int FOLD += $fold;" "$package" \
    || { echo "check_tile: FAIL, could not set FOLD in the package" >&2; exit 1; }
fi

# Modules are found by file name in rtl/ and sim/, so a stand-in listed
# explicitly takes the place of kfp_array
sources=()
for file in "$rtl_dir"/*_pkg.sv; do
  [ "$(basename "$file")" = kfp_pkg.sv ] || sources+=("$file")
done
if [ -n "$standin" ]; then
  sources+=("$standin")
elif [ ! -f "$rtl_dir/kfp_array.sv" ]; then
  echo "check_tile: FAIL, $rtl_dir/kfp_array.sv does not exist" >&2
  exit 1
fi

verilator --binary --timing -j "${THREADS:-4}" --top-module kfp_tile_tb -o Vtb --Mdir "$work/obj" \
  -Wno-fatal -Wno-lint -Wno-style -y "$rtl_dir" -y "$root/sim" \
  "$package" "${sources[@]}" "$root/tests/unit/tile/kfp_tile_tb.sv" \
  > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log" >&2; echo "check_tile: FAIL, build failed" >&2; exit 1; }

# Full factor priors within the validity bound, for the record window cases
python3 "$root/tests/unit/tile/gen_priors.py" --seed "$seed" --output "$work/priors.hex" \
  || { echo "check_tile: FAIL, cannot write the priors" >&2; exit 1; }

# Twenty errors are reported before the run stops
plusargs=(+seed=$seed +packets=$packets +log=$work/records.log +priors=$work/priors.hex
          +verilator+error+limit+20)
[ -n "$standin" ] && plusargs+=(+standin)
[ "$latency" = 1 ] && plusargs+=(+latency)

"$work/obj/Vtb" "${plusargs[@]}" > "$work/sim.log" 2>&1 || true
grep -E "^(LATENCY_CYCLES|RESULT|INTAKE_ORDER|WRITE_RESET|RECORD_READS)|%Error" "$work/sim.log" | head -40 || true

if ! grep -qx "PASS" "$work/sim.log"; then
  echo "check_tile: FAIL, see $work/sim.log" >&2
  exit 1
fi

# A stand-in array has its own transform, checked by the testbench itself
if [ -z "$standin" ]; then
  python3 "$root/scripts/tile_compare.py" "$work/records.log" \
    || { echo "check_tile: FAIL, records differ from the track model" >&2; exit 1; }
fi

echo "check_tile: PASS ($tag)"
