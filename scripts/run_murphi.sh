#!/usr/bin/env bash
# usage: scripts/run_murphi.sh [MODEL.m ...]
set -euo pipefail
cd "$(dirname "$0")/.."

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(model/murphi/frame_buffer.m)
fi
limit=${MURPHI_TIME_LIMIT:-1200}
threads=${MURPHI_THREADS:-0}
out=build/frame_buffer/murphi
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "missing tool: $tool (apt-get install -y rumur)"
    exit 1
  fi
done

status=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  rumur --threads "$threads" --deadlock-detection stuck "$model" --output "$out/$name.c"
  cc -std=c11 -O2 -mcx16 "$out/$name.c" -lpthread -o "$out/$name"

  # a run that times out or crashes is undecided, and counts as a failure
  start=$SECONDS
  result=0
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || result=$?
  seconds=$((SECONDS - start))
  explored=$(grep -E "states, .* rules fired" "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//' || true)

  if [ "$result" -eq 124 ]; then
    echo "$name: undecided, stopped after $limit s"
    status=1
  elif [ "$result" -ne 0 ] || ! grep -q "No error found" "$out/$name.log"; then
    echo "$name: FAILED in $seconds s, $explored"
    grep -E -m 1 "Assertion failed|deadlock|Error" "$out/$name.log" || true
    echo "trace: $out/$name.log"
    status=1
  else
    echo "$name: passed in $seconds s, $explored"
  fi
done
exit $status
