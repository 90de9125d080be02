#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_arith.sh : arithmetic unit bench at FOLD 1, 2 and 3
# ---------------------------------------------------------------------------

set -euo pipefail

root="$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)"
work="${root}/build/arith/bench"
count=20000
corrupt=-1

while [[ $# -gt 0 ]]; do
  case "$1" in
    --count)   count="$2"; shift 2 ;;
    # a wrong expected word on purpose, so the run must fail
    --corrupt) corrupt="$2"; shift 2 ;;
    *) echo "check_arith: unknown option $1" >&2; exit 2 ;;
  esac
done

for tool in python3 verilator; do
  if ! command -v "${tool}" > /dev/null; then
    echo "check_arith: FAIL, ${tool} not found" >&2
    exit 1
  fi
done

mkdir -p "${work}"
python3 "${root}/tests/unit/arith/gen_vectors.py" --out "${work}/vectors" \
  --count "${count}" --corrupt "${corrupt}"

sources=(
  "${root}/rtl/kfp_pkg.sv"
  "${root}/rtl/kfp_mul_wide.sv"
  "${root}/rtl/kfp_mul16.sv"
  "${root}/rtl/kfp_isqrt_seed.sv"
  "${root}/rtl/kfp_boundary.sv"
  "${root}/rtl/kfp_rotator.sv"
  "${root}/tests/unit/arith/tb_arith.sv"
)

status=0
for fold in 1 2 3; do
  build="${work}/fold${fold}"
  log="${work}/fold${fold}.log"
  rm -rf "${build}"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --threads 1 --build-jobs 4 \
    -GFOLD="${fold}" --top-module tb_arith -Mdir "${build}" -o tb_arith "${sources[@]}" \
    > "${work}/fold${fold}.build.log" 2>&1 || {
      echo "check_arith: FAIL, build at FOLD ${fold}, see ${work}/fold${fold}.build.log"
      status=1
      continue
    }
  if "${build}/tb_arith" +vectors="${work}/vectors" > "${log}" 2>&1 \
      && grep -q "^ARITH PASS" "${log}"; then
    grep "^ARITH PASS" "${log}"
  else
    echo "check_arith: FAIL at FOLD ${fold}, see ${log}"
    grep -m 5 -E "ERROR|Error|FAIL" "${log}" || true
    status=1
  fi
done

exit "${status}"
