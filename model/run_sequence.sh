#!/usr/bin/env bash
# ============================================================================
# run_sequence.sh       Sequence-derived reads of several seeds in parallel
# ============================================================================

# Usage: run_sequence.sh READS SEED... [+PLUSARG...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build="$root/build/model"
reads=${1:?usage: run_sequence.sh READS SEED... [+PLUSARG...]}
shift

seeds=()
plusargs=()
for arg in "$@"; do
  case "$arg" in
    +*) plusargs+=("$arg") ;;
    *)  seeds+=("$arg") ;;
  esac
done
if [ ${#seeds[@]} -eq 0 ]; then
  echo "run_sequence.sh: no seed given"
  echo "MODEL SEQUENCE FAIL"
  exit 1
fi

# Build once
bash "$root/model/run_check.sh" build || { echo "MODEL SEQUENCE FAIL (build)"; exit 1; }

# Seeds side by side
pids=()
for seed in "${seeds[@]}"; do
  rm -f "$build/sequence_${reads}_seed$seed.log"
  timeout 3600 "$build/obj/djd_model_check" +check=sequence +seed="$seed" \
    +sequence_reads="$reads" +verilator+error+limit+100000 "${plusargs[@]}" \
    > "$build/sequence_${reads}_seed$seed.log" 2>&1 &
  pids+=($!)
done

# Results
# A seed passes only on a clean exit with its pass line, every read run and
# none different, and no model error in its log.
passed=0
total_reads=0
total_differ=0
for index in "${!seeds[@]}"; do
  seed=${seeds[$index]}
  log="$build/sequence_${reads}_seed$seed.log"
  wait "${pids[$index]}"
  status=$?

  result=$(sed -n 's/^segmented not ideal *\([0-9][0-9]*\) of \([0-9][0-9]*\) sequence-derived reads$/\1 \2/p' "$log")
  differ=${result% *}
  done_reads=${result#* }
  errors=$(grep -c '%Error:.*Assertion failed' "$log")

  verdict=FAIL
  if [ -z "$result" ]; then
    differ=-
    done_reads=-
  elif [ "$status" -eq 0 ] && [ "$differ" -eq 0 ] && [ "$done_reads" -eq "$reads" ] \
       && [ "$errors" -eq 0 ] && grep -qx 'MODEL CHECK PASS' "$log"; then
    verdict=pass
    passed=$((passed + 1))
  fi
  if [ -n "$result" ]; then
    total_reads=$((total_reads + done_reads))
    total_differ=$((total_differ + differ))
  fi
  printf 'seed %-4s %6s reads %6s differ  exit %3d  model errors %d  %s\n' \
    "$seed" "$done_reads" "$differ" "$status" "$errors" "$verdict"
  if [ "$verdict" = FAIL ]; then
    { grep -E 'differs from|%Error:.*Assertion failed' "$log" || tail -n 3 "$log"; } | head -5 | sed 's/^/    /'
  fi
done

printf 'total     %6d reads %6d differ  %d of %d seeds pass\n' \
  "$total_reads" "$total_differ" "$passed" "${#seeds[@]}"
if [ "$passed" -ne ${#seeds[@]} ]; then
  echo "MODEL SEQUENCE FAIL"
  exit 1
fi
echo "MODEL SEQUENCE PASS"
