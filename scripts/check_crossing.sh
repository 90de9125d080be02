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

# Builds: the units as written, and two copies in which the level of the
# other domain's reset reaches one group of registers 40 ps late.
build_bench() {
  name=$1
  shift
  if ! verilator --binary --timing --timescale 1ps/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
         --top-module tb_reg_crossing -Mdir "$build/$name" "$@" \
         > "$build/$name.log" 2>&1; then
    tail -20 "$build/$name.log" >&2
    echo "check_crossing: FAIL, the $name bench did not build" >&2
    exit 1
  fi
}

rm -rf "$build"
mkdir -p "$build/skew"
bench="$root/tests/unit/top/tb_cfg_responder.sv $root/tests/unit/top/tb_reg_crossing.sv"
side=$(echo $files | tr ' ' '\n' | grep '/kfp_top_reg_side.sv$')
core=$(echo $files | tr ' ' '\n' | grep '/kfp_top_reg_core.sv$')
python3 "$root/tests/unit/top/skew_level.py" "$side" "$build/skew/kfp_top_reg_side.sv" \
  --level core_rst_n --late xfer_req
python3 "$root/tests/unit/top/skew_level.py" "$core" "$build/skew/kfp_top_reg_core.sv" \
  --level reg_rst_n --early port_we,port_addr,port_wdata
build_bench plain $files $bench
build_bench side_skew $(echo $files | sed "s#$side#$build/skew/kfp_top_reg_side.sv#") $bench
build_bench core_skew $(echo $files | sed "s#$core#$build/skew/kfp_top_reg_core.sv#") $bench

failed=0
runs=0
run_bench() {
  binary=$1
  label=$2
  shift 2
  runs=$((runs + 1))
  log=$build/$label.log
  if "$build/$binary/Vtb_reg_crossing" "$@" > "$log" 2>&1 && grep -q '^CROSSING PASS' "$log"; then
    echo "$label: pass, $(grep -m 1 '^accesses issued\|^case' "$log")"
  else
    echo "$label: FAIL"
    grep -m 5 'ERROR' "$log" || tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Random traffic at 943 ps, then at a core clock slower than the register
# clock, which the handshake must survive as well.
for period in 943 ${SLOW_PERIOD:-9100}; do
  for seed in $seeds; do
    if [ "$period" != 943 ] && [ "$seed" -gt 2 ]; then
      continue
    fi
    run_bench plain "core${period}_seed$seed" +seed="$seed" +core_period="$period"
  done
done

# Directed cases: a reset level that lands just before the edge taking an
# access, a STATUS read cut by a core reset after a cut write, and an access
# cut by a short core reset ahead of a slow partition.
run_bench side_skew side_skew +case=side_skew
run_bench core_skew core_skew +case=core_skew
run_bench plain side_plain +case=side_skew
run_bench plain core_plain +case=core_skew
run_bench plain status_cut +case=status_cut
run_bench plain cut_taken +case=cut_taken
for seed in 1 2; do
  run_bench side_skew "side_skew_seed$seed" +seed="$seed"
  run_bench core_skew "core_skew_seed$seed" +seed="$seed"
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
