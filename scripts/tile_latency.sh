#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# tile_latency.sh : tile update latency at FOLD 1, 2 and 3
# ---------------------------------------------------------------------------

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

# FOLD 1 is held to the FOLD 2 bound, as the specification gives none for it
bounds=1300,1300,1950
extra=()

while [ $# -gt 0 ]; do
  case $1 in
    --bounds)  bounds=$2; shift 2 ;;
    --standin) extra+=(--standin "$2"); shift 2 ;;
    -h|--help) echo "usage: tile_latency.sh [--bounds B1,B2,B3] [--standin FILE]"; exit 0 ;;
    *)         echo "tile_latency: unknown option $1" >&2; exit 2 ;;
  esac
done

IFS=, read -r -a limit <<< "$bounds"
[ ${#limit[@]} = 3 ] || { echo "tile_latency: FAIL, --bounds needs three values" >&2; exit 2; }

status=0
printf "%-6s %-10s %-8s %s\n" FOLD cycles bound result
for fold in 1 2 3; do
  output=$("$root/scripts/check_tile.sh" --fold "$fold" --latency "${extra[@]}" 2>&1) || {
    echo "$output" | tail -5 >&2
    printf "%-6s %-10s %-8s %s\n" "$fold" "-" "${limit[$((fold - 1))]}" "FAIL (bench failed)"
    status=1
    continue
  }
  cycles=$(echo "$output" | sed -n "s/^LATENCY_CYCLES \([0-9]*\) FOLD $fold\$/\1/p")
  if [ -z "$cycles" ] || [ "$cycles" = 0 ]; then
    printf "%-6s %-10s %-8s %s\n" "$fold" "-" "${limit[$((fold - 1))]}" "FAIL (no figure)"
    status=1
  elif [ "$cycles" -gt "${limit[$((fold - 1))]}" ]; then
    printf "%-6s %-10s %-8s %s\n" "$fold" "$cycles" "${limit[$((fold - 1))]}" FAIL
    status=1
  else
    printf "%-6s %-10s %-8s %s\n" "$fold" "$cycles" "${limit[$((fold - 1))]}" pass
  fi
done

exit $status
