#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_flat_timing.sh : flat timing and clock report of kfp_top in laypnr
# ---------------------------------------------------------------------------
# Usage: tools/run_flat_timing.sh timing|clock
#   inputs TOP_RUN, TILE_RUN, PRED_RUN (sign-off run folders, default build/signoff/LEVEL)
#   FUNC_SDC names the top's functional constraints of another revision
#   output OUT; FLAT_JOBS sessions at once of FLAT_THREADS threads each
# Exit 0 clean, 2 a listed miss only, 1 a run that could not finish.

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

what=${1:-}
threads=${FLAT_THREADS:-2}
parallel=${FLAT_JOBS:-4}
if [ "${DEV_UNROUTED_TOP:-0}" = 1 ]; then
  out=${OUT:-build/flat-dev}
  echo "flat_timing: development run, synthesized top without parasitics; not for sign-off figures" >&2
else
  out=${OUT:-build/flat}
fi
export TOP_RUN=${TOP_RUN:-build/signoff/kfp_top}
export TILE_RUN=${TILE_RUN:-build/signoff/kfp_tile}
export PRED_RUN=${PRED_RUN:-build/signoff/kfp_pred}

command -v laypnr > /dev/null || { echo "flat_timing: FAIL, laypnr not found" >&2; exit 1; }

# ---------------------------------------------------------------------------
# Jobs
# ---------------------------------------------------------------------------
# job NAME SCRIPT VAR=VALUE...: one session, at most $parallel at once
declare -A pids
job() {
  local name=$1 script=$2
  shift 2
  while [ "$(jobs -rp | wc -l)" -ge $parallel ]; do
    wait -n
  done
  mkdir -p "$out/log"
  env "$@" laypnr -threads $threads -no_init -no_splash -exit "$script" > "$out/log/$name.log" 2>&1 &
  pids[$name]=$!
}

# Worst exit status of all jobs: 1 over 2 over 0
collect() {
  local status=0 name code
  for name in $(printf '%s\n' "${!pids[@]}" | sort); do
    wait "${pids[$name]}"
    code=$?
    case $code in
      0) ;;
      2) [ $status = 0 ] && status=2 ;;
      *) status=1; echo "flat_timing: FAIL $name (exit $code):" >&2; grep -E "^(FAIL|Error)" "$out/log/$name.log" | head -5 >&2 ;;
    esac
  done
  return $status
}

case $what in
  timing)
    for mode in func shift; do
      for corner in SS FF; do
        rm -f "$out/$mode/$corner/summary.txt"
        job "timing_${mode}_$corner" scripts/flat_timing.tcl CORNER=$corner MODE=$mode OUT="$out/$mode/$corner"
      done
    done
    collect
    status=$?

    # Summary, one line per mode and corner
    {
      printf "%-6s %-6s %9s %10s %9s %10s %-24s %-24s %-5s %s\n" \
        mode corner wns_ps tns_ps hold_ps hold_tns worst_setup_class worst_hold_class slack run
      for mode in func shift; do
        for corner in SS FF; do
          if [ -s "$out/$mode/$corner/summary.txt" ]; then
            cat "$out/$mode/$corner/summary.txt"
          else
            printf "%-6s %-6s %s\n" $mode $corner "not run to the end, see $out/log/timing_${mode}_$corner.log"
          fi
        done
      done
    } > "$out/summary.txt"
    cat "$out/summary.txt"
    exit $status
    ;;

  clock)
    for corner in SS FF; do
      for scope in kfp_tile kfp_pred flat; do
        rm -f "$out/clock/$corner/$scope.rows"
        job "clock_${scope}_$corner" scripts/clock_report.tcl CORNER=$corner SCOPE=$scope OUT="$out/clock/$corner"
      done
    done
    collect
    status=$?

    # At FF the 250 ps target has no counterpart, so the port registers of
    # both partitions must share one window of the same 30 ps width.
    ff_window=30.0
    ff_rows="$out/clock/FF/kfp_tile.rows $out/clock/FF/kfp_pred.rows"
    ff_row=$(cat $ff_rows 2>/dev/null | awk -v window=$ff_window '
      $3 == "port_registers" { n++; count += $5; if (n == 1 || $6 < low) low = $6; if (n == 1 || $8 > high) high = $8; sum += $5 * $7 }
      END {
        if (n != 2) exit 1
        printf "%-6s %-10s %-26s %-9s %7d %9.1f %9.1f %9.1f %9.1f  %-12s %s\n", "FF", "both", "port_registers", "clk_core",
          count, low, sum / count, high, high - low, "<= " window, (high - low <= window ? "met" : "miss")
      }')
    if [ -z "$ff_row" ]; then
      echo "flat_timing: FAIL, no port register rows of both partitions at FF" >&2
      status=1
    elif [ "${ff_row##* }" = miss ] && [ $status = 0 ]; then
      status=2
    fi

    # One table per corner
    for corner in SS FF; do
      {
        printf "%-6s %-10s %-26s %-9s %7s %9s %9s %9s %9s  %-12s %s\n" \
          corner scope group clock count min_ps mean_ps max_ps spread_ps target result
        for scope in kfp_tile kfp_pred flat; do
          if [ -s "$out/clock/$corner/$scope.rows" ]; then
            cat "$out/clock/$corner/$scope.rows"
          else
            printf "%-6s %-10s %s\n" $corner $scope "not run to the end, see $out/log/clock_${scope}_$corner.log"
          fi
        done
        [ $corner = FF ] && [ -n "$ff_row" ] && echo "$ff_row"
      } > "$out/clock/$corner.txt"
      cat "$out/clock/$corner.txt"
      echo
    done
    exit $status
    ;;

  *)
    echo "usage: run_flat_timing.sh timing|clock" >&2
    exit 1
    ;;
esac
