#!/usr/bin/env python3
"""Outcome of every seed of a place-and-route folder and the timing bar.

usage: timing_summary.py RUN_DIR SEED... ; the first seed is the committed one. Exits non-zero unless the
committed seed and at least one other meet every clock with no hold violation. The outcomes are judged
as in scripts/release_summary.py.
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from release_summary import bar_step, seed_outcome  # noqa: E402


def main():
    run_dir = Path(sys.argv[1])
    seeds = [int(seed) for seed in sys.argv[2:]]
    if not seeds:
        sys.exit("no seeds given")
    records = [seed_outcome(run_dir, seed) for seed in seeds]
    for record in records:
        print(f"seed {record['seed']}: {record['outcome']}, {record['detail']}")
        for clock in record["clocks"]:
            print(f"  {clock['clock']:20s} {clock['mhz']:8.2f} MHz  target {clock['target_mhz']:7.2f}  "
                  f"setup slack {clock['slack_ns']:+7.3f} ns")
        if record["hold_violations"] is not None:
            print(f"  hold violations {record['hold_violations']}")
    bar = bar_step(records, seeds[0])
    print(bar["detail"])
    sys.exit(0 if bar["passed"] else 1)


if __name__ == "__main__":
    main()
