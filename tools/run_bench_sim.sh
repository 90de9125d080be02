#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench_sim.sh : every top-level bench run in poppy
# ---------------------------------------------------------------------------
# Usage: tools/run_bench_sim.sh [RUN ...]   (from the project root; RUN as in
# design.json, e.g. "test=workload"; default: every run)

set -u
cd "$(dirname "$0")/.."

work=build/bench/simulator
mkdir -p "$work"
command -v poppy > /dev/null || { echo "run_bench_sim: poppy not found"; exit 2; }

# ---------------------------------------------------------------------------
# File list, runs and core period from design.json
# ---------------------------------------------------------------------------
python3 - "$work" <<'EOF' || { echo "run_bench_sim: cannot read design.json"; exit 2; }
import json, pathlib, sys

work = pathlib.Path(sys.argv[1])
design = json.load(open("design.json"))
bench = design["bench"]
files = design["files"] + bench["files"]
files += sorted(str(path) for path in pathlib.Path("sim").glob("*.sv"))
incs = design.get("inc") or []
incs += bench.get("inc") or []
lines = [f"+incdir+{folder}" for folder in incs] + files
(work / "files.f").write_text("\n".join(lines) + "\n")
(work / "runs.txt").write_text("\n".join(bench["plusargs"]) + "\n")
(work / "top.txt").write_text(bench["top"] + "\n")
(work / "period.txt").write_text(f"{design['clocks'][0]['period_ns']}\n")
EOF

top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")
mapfile -t runs < "$work/runs.txt"
if [ $# -gt 0 ]; then
  wanted=("$@")
else
  wanted=()
fi

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------
failed=0
count=0
for plusargs in "${runs[@]}"; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  if [ ${#wanted[@]} -gt 0 ] && [[ ! " ${wanted[*]} " == *" $name "* ]]; then
    continue
  fi
  count=$((count + 1))
  log="$work/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  poppy sim -f "$work/files.f" --top "$top" --timescale 1ns/1ps --threads 1 --build-threads 4 \
      --cache "$work/cache" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  last=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL$' "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  printf '%-28s %-4s %7d ms  exit %d  %s\n' "$name" "$verdict" "$milliseconds" "$status" "$figures"
done

if [ $count -eq 0 ]; then
  echo "run_bench_sim: no run selected"
  exit 2
fi
echo "run_bench_sim: $((count - failed)) of $count runs passed (logs in $work)"
[ $failed -eq 0 ]
