#!/usr/bin/env bash
# Protocol model checks
#
# Usage: run.sh [MODEL ...]            check the models (default: all)
#        run.sh --fault MODEL SWITCH   check MODEL with one protocol fault
#                                      switched on; passes only if the model
#                                      reports an error
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
threads=${MODEL_THREADS:-2}
limit=${MODEL_TIMEOUT:-300}
mkdir -p "$work"

# Check the tools first
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (install the rumur package)" >&2
    exit 1
  fi
done

# Generate, compile and run one model, then read its verdict
check() {
  local name=$1 source=$2 expect=$3
  local log=$work/$name.log
  echo "== $name: generating the verifier"
  rumur --threads "$threads" --deadlock-detection stuck --colour off \
    --output "$work/$name.c" "$source"
  echo "== $name: compiling"
  cc -std=c11 -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread
  echo "== $name: checking (limit ${limit} s)"
  local start rc=0
  start=$(date +%s)
  timeout "$limit" "$work/$name" >"$log" 2>&1 || rc=$?
  local seconds=$(( $(date +%s) - start ))
  local states
  states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed -e 's/^[[:space:]]*//' -e 's/ in [0-9]*s\.$//')
  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name ran past ${limit} s" >&2
    return 1
  fi
  if [ -z "$states" ]; then
    echo "FAIL: $name gave no state count (exit $rc), see $log" >&2
    return 1
  fi
  if [ "$expect" = pass ]; then
    if [ "$rc" -ne 0 ] || ! grep -q 'No error found' "$log"; then
      grep -E 'failed|[Dd]eadlock|liveness|error' "$log" | head -5 >&2 || true
      echo "FAIL: $name (exit $rc), $states, ${seconds} s, trace in $log" >&2
      return 1
    fi
    echo "PASS: $name, $states, ${seconds} s"
  else
    if [ "$rc" -eq 0 ] || ! grep -q 'error(s) found' "$log"; then
      echo "FAIL: $name with a fault switched on reported no error (exit $rc)" >&2
      return 1
    fi
    echo "PASS: $name reports the fault: $(grep -m1 -E 'failed|[Dd]eadlock' "$log" | sed 's/^[[:space:]]*//')"
  fi
}

# Fault run
if [ "${1:-}" = "--fault" ]; then
  model=${2:?model name}
  switch=${3:?switch name}
  source=$here/$model.m
  grep -q "^  $switch: false;" "$source" || { echo "FAIL: no switch $switch in $model.m" >&2; exit 1; }
  sed "s/^  $switch: false;/  $switch: true;/" "$source" >"$work/${model}_$switch.m"
  check "${model}_$switch" "$work/${model}_$switch.m" fail
  exit
fi

# Normal runs
models=("$@")
[ ${#models[@]} -gt 0 ] || models=(scheduler handshake)
failed=0
for model in "${models[@]}"; do
  check "$model" "$here/$model.m" pass || failed=$((failed + 1))
done
echo "$(( ${#models[@]} - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
