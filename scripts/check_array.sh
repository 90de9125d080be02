#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_array.sh : array bench against the track and schedule models
# ---------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="${root}/build/array/bench"
count=24
seed=1
corrupt=-1

while [[ $# -gt 0 ]]; do
  case "$1" in
    --count)   count="$2"; shift 2 ;;
    --seed)    seed="$2"; shift 2 ;;
    # a wrong expected word on purpose, so the run must fail
    --corrupt) corrupt="$2"; shift 2 ;;
    *) echo "check_array: unknown option $1" >&2; exit 2 ;;
  esac
done

for tool in python3 verilator; do
  if ! command -v "${tool}" > /dev/null; then
    echo "check_array: FAIL, ${tool} not found" >&2
    exit 1
  fi
done

mkdir -p "${work}"
cases=$(python3 "${root}/tests/unit/array/gen_vectors.py" --seed "${seed}" --count "${count}" \
  --corrupt "${corrupt}" --output "${work}/vectors.hex")
mapfile -t sources < <(cd "${root}" && python3 scripts/rtl_files.py kfp_array)

status=0
for fold in 1 2 3; do
  build="${work}/fold${fold}"
  log="${work}/fold${fold}.log"
  rm -rf "${build}"
  mkdir -p "${build}"

  # FOLD lives in the package, so each fold builds from its own copy of it
  sed -E "s/(parameter int FOLD += )[0-9]+;/\1${fold};/" "${root}/rtl/kfp_pkg.sv" > "${build}/kfp_pkg.sv"
  if ! grep -Eq "parameter int FOLD += ${fold};" "${build}/kfp_pkg.sv"; then
    echo "check_array: FAIL, cannot set FOLD ${fold} in the package copy"
    status=1
    continue
  fi
  files=("${build}/kfp_pkg.sv")
  for source in "${sources[@]}"; do
    if [[ "${source}" != "rtl/kfp_pkg.sv" ]]; then
      files+=("${root}/${source}")
    fi
  done
  files+=("${root}/sim/ICGx2_ASAP7_75t_L.sv" "${root}/tests/unit/array/tb_kfp_array.sv")

  cycles=$(cd "${root}/model" && python3 kfp_schedule.py --fold "${fold}")
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs 4 \
    --top-module tb_kfp_array -Mdir "${build}/obj" -o tb_kfp_array "${files[@]}" \
    > "${build}/build.log" 2>&1 || {
      echo "check_array: FAIL, build at FOLD ${fold}, see ${build}/build.log"
      status=1
      continue
    }
  if "${build}/obj/tb_kfp_array" +vectors="${work}/vectors.hex" +cases="${cases}" \
      +cycles="${cycles}" > "${log}" 2>&1 && grep -q "^PASS" "${log}"; then
    echo "FOLD ${fold}: $(grep "^PASS" "${log}")"
  else
    echo "check_array: FAIL at FOLD ${fold}, see ${log}"
    grep -m 5 -E "case|FAIL|Fatal" "${log}" || true
    status=1
  fi
done

exit "${status}"
