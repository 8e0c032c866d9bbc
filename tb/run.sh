#!/usr/bin/env bash
# ============================================================================
# run.sh                Build and run every testbench run locally
# ============================================================================

set -u
cd "$(dirname "$0")/.."

design=designs/djd_decoder.json
out=build/bench
period_ns=0.7407
mkdir -p "$out"

# File list and runs come from the design description
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    for path in design["files"] + design["bench"]["files"]:
        print(path)
else:
    for run in design["bench"]["plusargs"]:
        print(run)
EOF
}

mapfile -t files < <(read_design files)
mapfile -t runs < <(read_design runs)
if [ ${#files[@]} -eq 0 ] || [ ${#runs[@]} -eq 0 ]; then
  echo "run.sh: no files or runs in $design"
  exit 1
fi

# Local models of the kit's macros and clock gate
models=(tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/ICGx1_ASAP7_75t_L.sv)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

# The probes look inside the design, so only this RTL build defines them.
start=$(date +%s)
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY \
       --timescale 1ns/1ps --top-module djd_tb -Mdir "$out/obj" -o djd_tb \
       --output-split-cfuncs 1000 -DDJD_TB_PROBES \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" \
       "${models[@]}" "${files[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "BUILD FAIL (see $out/build.log)"
  exit 1
fi
echo "build: $(( $(date +%s) - start )) s"

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

failures=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed -e 's/^+//' -e 's/ +/,/g')
  log="$out/${name//[^A-Za-z0-9_,=-]/_}.log"
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/djd_tb" $run +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  total=$(echo "$total + $seconds" | bc)
  verdict=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q 'BENCH FAIL\|%Error' "$log"; then
    failures=$((failures + 1))
    verdict="FAIL: $verdict"
  fi
  grep '^FIGURE' "$log"
  printf '%-28s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
done

printf 'total run time %.1f s, %d of %d runs failed\n' "$total" "$failures" "${#runs[@]}"
[ "$failures" -eq 0 ]
