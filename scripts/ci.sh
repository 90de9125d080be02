#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# ci.sh : checks run on every landing
# ---------------------------------------------------------------------------
# Three lanes run side by side: the model and unit testbenches, the sign-off
# command's function checks at each level, and the partitions' flow through
# placement with the scan shift, the tile's equivalence proof, the early
# checks and the area and outline targets. Each step's log is kept in
# build/ci/.
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"

# ---------------------------------------------------------------------------
# Step runner
# ---------------------------------------------------------------------------
step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$logs/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" >> "$logs/results.txt"
    else
        echo "FAIL $name $((SECONDS - start)) s" >> "$logs/results.txt"
        tail -n 15 "$logs/$name.log" | sed "s/^/  $name: /"
    fi
}

# ---------------------------------------------------------------------------
# Lane 1: model and unit testbenches
# ---------------------------------------------------------------------------
lane_model() {
    step invsqrt      python3 model/check_invsqrt.py
    step model        python3 model/check_model.py
    step vectors      python3 model/gen_vectors.py --check
    step arith        bash scripts/check_arith.sh
    step array        bash scripts/check_array.sh
    step tile_unit    bash scripts/check_tile.sh
    step tile_latency bash scripts/tile_latency.sh
    step pred_unit    bash scripts/check_pred.sh
    step crossing     bash scripts/check_crossing.sh
    step fourstate    bash tools/run_fourstate.sh
}

# ---------------------------------------------------------------------------
# Lane 2: function checks of the sign-off command at every level
# ---------------------------------------------------------------------------
lane_function() {
    local level
    for level in kfp_top kfp_tile kfp_pred; do
        step "signoff_$level" signoff run "signoff/$level.toml" -j 4 \
            --only lock,design,bench,coverage,mutants --out "build/signoff-ci/$level" &
    done
    wait
}

# ---------------------------------------------------------------------------
# Lane 3: partitions through placement, scan shift, equivalence, early checks
# ---------------------------------------------------------------------------
lane_flow() {
    step tile_place     make tile-place
    step pred_place     make pred-place
    step scan_shift     bash tools/run_scan_shift.sh --stage place kfp_tile kfp_pred
    step tile_floorplan make tile-check
    step tile_equiv     make tile-equiv
    step early_kfp_tile signoff run signoff/kfp_tile.toml --early build/kfp_tile/place/place.def \
        --out build/signoff-ci/kfp_tile.early
    step early_kfp_pred signoff run signoff/kfp_pred.toml --early build/kfp_pred/place/place.def \
        --out build/signoff-ci/kfp_pred.early
    step top_synth      make top-synth
    step early_kfp_top  signoff run signoff/kfp_top.toml --early build/kfp_top/synth/kfp_top.v \
        --out build/signoff-ci/kfp_top.early
    step targets        python3 scripts/check_targets.py
}

lane_model &
lane_function &
lane_flow &
wait

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------
cat "$logs/results.txt"
passed=$(grep -c '^PASS' "$logs/results.txt")
failed=$(grep -c '^FAIL' "$logs/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
