#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# signoff.sh : every level to GDS, then sign-off and the project's checks
# ---------------------------------------------------------------------------
# Runs outside CI. Every step runs even when one before it failed, except
# that a level's sign-off needs its layout. Both revisions of the top are
# built, the ECO from the base's routed database. Logs go to
# build/signoff-all/.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
# SIGNOFF_FLAGS passes options to every sign-off run, for example --release
# for the release bars, under which an open item fails.
# A release run compares its figures with runs/signoff.csv and may not
# write them, so --record is left out then.
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
record=--record
for flag in "${flags[@]}"; do
    [ "$flag" = --release ] && record=
done
logs=build/signoff-all
rm -rf "$logs"
mkdir -p "$logs"

# ---------------------------------------------------------------------------
# Step runner
# ---------------------------------------------------------------------------
step() {
    local name=$1
    shift
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    local status=$?
    local verdict=PASS
    if [ $status -ne 0 ]; then
        verdict=FAIL
    elif grep -q '^SIGNOFF OPEN' "$logs/$name.log"; then
        verdict=OPEN
    fi
    printf '%-5s %-18s %6d s\n' "$verdict" "$name" $((SECONDS - start)) | tee -a "$logs/results.txt"
    [ $status -eq 0 ]
}

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Each partition's sign-off starts once its layout is done and runs beside
# the top's layout. The top's levels check reads the partitions' runs.
step tile_layout make THREADS="$threads" tile-final tile-abstract
tile=$?
step pred_layout make THREADS="$threads" pred-final pred-abstract
pred=$?
[ $tile -eq 0 ] && step signoff_kfp_tile signoff run signoff/kfp_tile.toml -j 4 $record "${flags[@]}" &
tile_run=$!
[ $pred -eq 0 ] && step signoff_kfp_pred signoff run signoff/kfp_pred.toml -j 4 $record "${flags[@]}" &
pred_run=$!

# ---------------------------------------------------------------------------
# Top, both revisions
# ---------------------------------------------------------------------------
top=1
eco=1
if [ $tile -eq 0 ] && [ $pred -eq 0 ]; then
    step top_layout make THREADS=4 top-final
    top=$?
fi
if [ $top -eq 0 ]; then
    step eco_layout make THREADS=4 eco-final
    eco=$?
    step eco_clock make eco-clock
    step views make -k THREADS=4 views
fi
wait $tile_run $pred_run

[ $top -eq 0 ] && step signoff_kfp_top signoff run signoff/kfp_top.toml -j 4 $record "${flags[@]}" &
[ $eco -eq 0 ] && step signoff_kfp_top_eco signoff run signoff/kfp_top_eco.toml -j 4 $record "${flags[@]}" &
wait

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
step scan_shift   bash tools/run_scan_shift.sh --stage final kfp_tile kfp_pred kfp_top
step flat_timing  bash tools/run_flat_timing.sh timing
step clock_report bash tools/run_flat_timing.sh clock
step eco_flat_timing env OUT=build/flat-eco TOP_RUN=build/signoff/kfp_top_eco \
    FUNC_SDC=constraints/kfp_top_eco.func.sdc bash tools/run_flat_timing.sh timing
step eco_clock_report env OUT=build/flat-eco TOP_RUN=build/signoff/kfp_top_eco \
    bash tools/run_flat_timing.sh clock
step fourstate    bash tools/run_fourstate.sh
step tile_latency bash scripts/tile_latency.sh
step targets      python3 scripts/check_targets.py

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
passed=$(grep -c '^PASS' "$logs/results.txt")
open=$(grep -c '^OPEN' "$logs/results.txt")
failed=$(grep -c '^FAIL' "$logs/results.txt")
echo "signoff.sh: $passed passed, $open open, $failed failed; logs in $logs"
[ "$failed" -eq 0 ] && [ "$open" -eq 0 ]
