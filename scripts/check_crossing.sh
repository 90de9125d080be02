#!/bin/sh
# ---------------------------------------------------------------------------
# check_crossing.sh : register crossing bench over several seeds
# ---------------------------------------------------------------------------
#
# Usage: scripts/check_crossing.sh [DIR]
# A file in DIR replaces the RTL file of the same name, so that a changed
# unit can be run against the bench without touching rtl/.

set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/unit/top_crossing}
seeds=${SEEDS:-"1 2 3 4 5 6 7 8"}
override=${1:-}

if ! command -v verilator >/dev/null 2>&1; then
  echo "check_crossing: FAIL, verilator not found" >&2
  exit 1
fi
if [ -n "$override" ] && [ ! -d "$override" ]; then
  echo "check_crossing: FAIL, no folder $override" >&2
  exit 1
fi

# sources
files=""
for name in kfp_pkg kfp_sync2 kfp_reset_sync kfp_top_reset kfp_top_cfg_port \
            kfp_top_reg_side kfp_top_reg_core kfp_top_reg; do
  file=$root/rtl/$name.sv
  if [ -n "$override" ] && [ -f "$override/$name.sv" ]; then
    file=$override/$name.sv
    echo "check_crossing: using $file"
  fi
  files="$files $file"
done
files="$files $root/tests/unit/top/tb_cfg_responder.sv $root/tests/unit/top/tb_reg_crossing.sv"

# build
rm -rf "$build"
mkdir -p "$build"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
       --top-module tb_reg_crossing -Mdir "$build/obj" $files \
       > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log" >&2
  echo "check_crossing: FAIL, the bench did not build" >&2
  exit 1
fi

# Runs at 943 ps, then at a core clock slower than the register clock,
# which the handshake must survive as well.
failed=0
runs=0
for period in 943 ${SLOW_PERIOD:-9100}; do
  for seed in $seeds; do
    if [ "$period" != 943 ] && [ "$seed" -gt 2 ]; then
      continue
    fi
    runs=$((runs + 1))
    log=$build/core${period}_seed$seed.log
    if "$build/obj/Vtb_reg_crossing" +seed="$seed" +core_period="$period" > "$log" 2>&1 \
       && grep -q '^CROSSING PASS' "$log"; then
      echo "core $period ps, seed $seed: pass, $(grep '^accesses issued' "$log")"
    else
      echo "core $period ps, seed $seed: FAIL"
      grep -m 5 'ERROR' "$log" || tail -5 "$log"
      failed=$((failed + 1))
    fi
  done
done

if [ "$runs" -eq 0 ]; then
  echo "check_crossing: FAIL, no run"
  exit 1
fi
if [ "$failed" -ne 0 ]; then
  echo "check_crossing: FAIL, $failed of $runs runs"
  exit 1
fi
echo "check_crossing: PASS"
