#!/usr/bin/env bash
# ============================================================================
# run_check.sh          Build and run the reference model self-test
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
check=${1:-inband}
seed=${2:-1}

mkdir -p "$build"

verilator --binary --timing -O2 -CFLAGS -O2 --build-jobs 4 \
  -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM -Wno-UNUSEDSIGNAL \
  --top-module djd_model_check \
  --Mdir "$build/obj" -o djd_model_check \
  "$root/model/djd_model_pkg.sv" "$root/model/djd_model_check.sv" \
  > "$build/build.log" 2>&1 || { cat "$build/build.log"; echo "MODEL CHECK FAIL (build)"; exit 1; }

if [ "$check" = build ]; then
  exit 0
fi

# Model errors must not stop the run before the check prints its figures.
"$build/obj/djd_model_check" +check="$check" +seed="$seed" +verilator+error+limit+100000 "${@:3}"
