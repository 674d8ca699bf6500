#!/usr/bin/env bash
# full-size runs of a release from a clean checkout, judged by scripts/release_summary.py into
# build/release/COMMIT/summary.md and summary.json
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

commit=$(git rev-parse --short HEAD)
out=build/release/$commit
# outputs of an earlier release of the same commit are removed, so that none of them is judged again
rm -rf "$out"
mkdir -p "$out/status"
date=$(date -u +"%Y-%m-%d %H:%M UTC")
limit=${PNR_LIMIT:-120}

# seed 2 met every clock in runs d to g, so it is the committed one and goes first
committed_seed=${COMMITTED_SEED:-2}
seeds=${SEEDS:-"$committed_seed $(echo 1 2 3 4 | tr ' ' '\n' | grep -vx "$committed_seed" | tr '\n' ' ')"}

# every step leaves its exit status and seconds in status/NAME, which the summary reads
run_step() {
  local name=$1 log=$2
  shift 2
  local start=$SECONDS
  "$@" > "$out/$log" 2>&1
  echo "$? $((SECONDS - start))" > "$out/status/$name"
}

summarize() {
  python3 scripts/release_summary.py "$out" --seeds "$seeds" --committed-seed "$committed_seed" \
    --limit "$limit" --commit "$(git rev-parse HEAD)" --date "$date"
  exit $?
}

# clean checkout and tools
git status --porcelain --untracked-files=no > "$out/clean_checkout.txt"
[ ! -s "$out/clean_checkout.txt" ]
echo "$? 0" > "$out/status/clean-checkout"
{ yosys -V; nextpnr-ecp5 --version 2>&1; verilator --version; iverilog -V 2>&1 | head -n 1; } > "$out/tools.txt"
echo "${PNR_PLACER:-} ${PNR_OPTIONS:-}" > "$out/pnr_options.txt"
if [ -s "$out/clean_checkout.txt" ]; then
  echo "release needs a clean checkout"
  summarize
fi

# synthesis
run_step synthesis synthesis.log make synth
read -r code _ < "$out/status/synthesis"
[ "$code" -eq 0 ] || summarize
cp build/synth/stat.txt "$out/stat.txt"

# simulation at full size, side by side with place and route
jobs=()
for target in coverage fourstate; do
  run_step "$target" "$target.log" make -C tb/top "$target" &
  jobs+=($!)
done
run_step netlist netlist.log make -C tb/netlist &
jobs+=($!)

# the full-frame and field-rate runs share one simulator build, so they go one after the other
(
  run_step worstcase-full worstcase-full.log make -C tb/top worstcase-full
  run_step fieldrate fieldrate.log make -C tb/top fieldrate
  cp build/top/fieldrate/fieldrate.json "$out/fieldrate.json"
) &
jobs+=($!)

# place and route, one process per seed. Each routed seed is checked as soon as it ends, and the
# committed one is packed then, so that a seed still routing holds up only its own steps.
seed_steps() {
  local seed=$1
  run_step "pnr-$seed" "pnr_$seed.log" make pnr SEED="$seed" PNR_OUT="$out" PNR_LIMIT="$limit"
  if ! grep -q '^Info: Routing complete' "$out/nextpnr_$seed.log" 2>/dev/null; then
    return
  fi
  run_step "crossings-$seed" "crossings_$seed.log" python3 scripts/check_crossings.py "$out" "$seed" \
    --netlist "$out/design.json" --details "$out/crossings_$seed.txt"
  run_step "reset-release-$seed" "reset_release_$seed.log" python3 scripts/check_reset_release.py "$out" "$seed" \
    --netlist "$out/design.json" --details "$out/reset_release_$seed.txt"
  if [ "$seed" != "$committed_seed" ]; then
    return
  fi
  run_step placement placement.log python3 scripts/placement_png.py "$out/routed_$seed.json" "$out/placement.png"
  run_step bitstream bitstream.log ecppack --compress --bootaddr 0 "$out/top_$seed.config" "$out/shelter_rim.bit"
  run_step flash-image flash.log scripts/multiboot.sh "${GOLDEN_CONFIG:-$out/top_$seed.config}" \
    "$out/top_$seed.config" "$out/flash.bin"
  if [ -f scripts/io_timing.py ]; then
    run_step io-timing io_timing.log python3 scripts/io_timing.py "$out" "$seed"
  else
    echo "scripts/io_timing.py absent" > "$out/io_timing.log"
    echo "127 0" > "$out/status/io-timing"
  fi
}
run_step reset-domains reset_domains.log python3 scripts/check_reset_domains.py build/synth/shelter_rim_top.json \
  --details "$out/reset_domains.txt" &
jobs+=($!)
run_step pnr-netlist pnr_netlist.log make PNR_OUT="$out" "$out/design.json"
read -r code _ < "$out/status/pnr-netlist"
if [ "$code" -eq 0 ]; then
  for seed in $seeds; do
    seed_steps "$seed" &
    jobs+=($!)
  done
fi

for job in "${jobs[@]}"; do
  wait "$job"
done
summarize
