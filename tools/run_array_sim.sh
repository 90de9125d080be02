#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_array_sim.sh : array unit bench in poppy, four-state
# ---------------------------------------------------------------------------
# Usage: tools/run_array_sim.sh [--count N] [--seed N]   (same vectors and
# checks as scripts/check_array.sh, which runs the bench in Verilator)

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="${root}/build/array/simulator"
count=24
seed=1

while [[ $# -gt 0 ]]; do
  case "$1" in
    --count) count="$2"; shift 2 ;;
    --seed)  seed="$2"; shift 2 ;;
    *) echo "run_array_sim: unknown option $1" >&2; exit 2 ;;
  esac
done

for tool in python3 poppy; do
  if ! command -v "${tool}" > /dev/null; then
    echo "run_array_sim: FAIL, ${tool} not found" >&2
    exit 1
  fi
done

mkdir -p "${work}"
cases=$(python3 "${root}/tests/unit/array/gen_vectors.py" --seed "${seed}" --count "${count}" \
  --output "${work}/vectors.hex")
mapfile -t sources < <(cd "${root}" && python3 scripts/rtl_files.py kfp_array)

status=0
for fold in 1 2 3; do
  build="${work}/fold${fold}"
  mkdir -p "${build}"
  sed -E "s/(parameter int FOLD += )[0-9]+;/\1${fold};/" "${root}/rtl/kfp_pkg.sv" > "${build}/kfp_pkg.sv"
  if ! grep -Eq "parameter int FOLD += ${fold};" "${build}/kfp_pkg.sv"; then
    echo "run_array_sim: FAIL, cannot set FOLD ${fold} in the package copy"
    status=1
    continue
  fi
  {
    echo "${build}/kfp_pkg.sv"
    for source in "${sources[@]}"; do
      [[ "${source}" == "rtl/kfp_pkg.sv" ]] || echo "${root}/${source}"
    done
    echo "${root}/sim/ICGx2_ASAP7_75t_L.sv"
    echo "${root}/tests/unit/array/tb_kfp_array.sv"
  } > "${build}/files.f"

  cycles=$(cd "${root}/model" && python3 kfp_schedule.py --fold "${fold}")
  log="${build}/sim.log"
  if poppy sim -f "${build}/files.f" --top tb_kfp_array --seed "${seed}" \
      +vectors="${work}/vectors.hex" +cases="${cases}" +cycles="${cycles}" > "${log}" 2>&1 \
      && grep -q "^PASS" "${log}"; then
    echo "FOLD ${fold}: $(grep "^PASS" "${log}")"
  else
    echo "run_array_sim: FAIL at FOLD ${fold}, see ${log}"
    grep -m 5 -E "case|FAIL|ERROR" "${log}" || true
    status=1
  fi
done

exit "${status}"
