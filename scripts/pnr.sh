#!/usr/bin/env bash
# place and route of the synthesized design on one seed, under a wall-clock limit
# usage: pnr.sh SEED OUTDIR [LIMIT_MINUTES] ; extra nextpnr options come from PNR_OPTIONS
set -uo pipefail
seed=$1
out=$2
limit=${3:-120}
json=${PNR_JSON:-build/synth/shelter_rim_top.json}
mkdir -p "$out"

# a floorplan, when given, is applied before placement
pre_place=()
if [ -n "${FLOORPLAN:-}" ]; then
  pre_place=(--pre-place "$FLOORPLAN")
fi

# the placement is dumped before routing, so that a seed that never routes still has its picture
export PLACEMENT_OUT="$out/placement_$seed.txt"

start=$(date +%s)
timeout --signal=TERM --kill-after=60 "$((limit * 60))" \
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --placer "${PNR_PLACER:-static}" --seed "$seed" \
    --json "$json" --lpf constraints/shelter_rim.lpf "${pre_place[@]}" --pre-route scripts/pre_route.py \
    ${PNR_OPTIONS:-} \
    --report "$out/report_$seed.json" --detailed-timing-report --write "$out/routed_$seed.json" --textcfg "$out/top_$seed.config" \
    -l "$out/nextpnr_$seed.log" > "$out/stdout_$seed.txt" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))

if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
  echo "seed $seed: FAILED, past its limit of $limit minutes" | tee "$out/result_$seed.txt"
elif [ "$status" -ne 0 ]; then
  echo "seed $seed: FAILED, nextpnr exit $status after $elapsed s" | tee "$out/result_$seed.txt"
else
  echo "seed $seed: finished in $elapsed s" | tee "$out/result_$seed.txt"
fi
exit "$status"
