#!/usr/bin/env bash
# full-size runs of a release, from a clean checkout: place and route on four seeds, bitstream,
# and beside them the full-frame Verilator run, coverage, netlist smoke test and four-state run
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release needs a clean checkout"
  exit 1
fi
commit=$(git rev-parse --short HEAD)
out=build/release/$commit
mkdir -p "$out"
# seed 2 met every clock in runs d and e, so it is the committed one; it is listed first, which is how
# timing_summary.py knows it
committed_seed=${COMMITTED_SEED:-2}
seeds=${SEEDS:-"$committed_seed $(echo 1 2 3 4 | tr ' ' '\n' | grep -vx "$committed_seed" | tr '\n' ' ')"}
status=0

# synthesis
make synth || exit 1
cp build/synth/stat.txt "$out/stat.txt"

# simulation at full size, side by side with place and route
simulations=()
for target in worstcase-full coverage fourstate; do
  make -C tb/top "$target" > "$out/$target.log" 2>&1 &
  simulations+=($!)
done
make -C tb/netlist > "$out/netlist.log" 2>&1 &
simulations+=($!)

# place and route, one process per seed, with the floorplan, then the routed crossing and reset checks
make pnr-seeds PNR_OUT="$out" SEEDS="$seeds" || status=1
make routed-checks PNR_OUT="$out" SEEDS="$seeds" || status=1

# picture and bitstream of the committed seed
python3 scripts/placement_png.py "$out/routed_$committed_seed.json" "$out/placement.png" || status=1
ecppack --compress --bootaddr 0 "$out/top_$committed_seed.config" "$out/shelter_rim.bit" || status=1
scripts/multiboot.sh "${GOLDEN_CONFIG:-$out/top_$committed_seed.config}" "$out/top_$committed_seed.config" \
  "$out/flash.bin" || status=1

for pid in "${simulations[@]}"; do
  wait "$pid" || status=1
done
tail -n 3 "$out"/worstcase-full.log "$out"/coverage.log "$out"/fourstate.log "$out"/netlist.log

echo "release runs in $out, status $status"
exit $status
