#!/usr/bin/env bash
# Build and check the Murphi protocol models with Rumur.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${MODEL_OUT:-$root/build/models}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}

# Tools
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (install the rumur package and a C compiler)" >&2
    exit 2
  fi
done

mkdir -p "$out" || exit 2

# name and rumur options per model
models=(
  "flow_window --deadlock-detection stuttering"
  "bank_pipeline --deadlock-detection stuttering --pack-state off"
)

status=0
for entry in "${models[@]}"; do
  set -- $entry
  name=$1
  shift
  source_file=$here/$name.m
  log=$out/$name.log

  if ! rumur --quiet --threads "$threads" "$@" --output "$out/$name.c" "$source_file"; then
    echo "model $name: FAIL (rumur could not generate the verifier)"
    status=1
    continue
  fi
  if ! cc -std=gnu11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "model $name: FAIL (verifier does not compile)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$out/$name" >"$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))

  # A pass needs exit code 0, the verifier's own verdict and its state count.
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//; s/\.$//')
  if [ "$code" -eq 124 ]; then
    echo "model $name: FAIL (no result within ${limit} s, see $log)"
    status=1
  elif [ "$code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$explored" ]; then
    reason=$(grep -m 1 -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    echo "model $name: FAIL (exit $code${reason:+, $reason}, see $log)"
    status=1
  else
    echo "model $name: PASS ($explored, ${seconds} s wall)"
  fi
done

exit $status
