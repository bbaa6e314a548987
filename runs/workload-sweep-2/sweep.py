#!/usr/bin/env python3
"""Bench run workload over many seeds, from the command line that sign-off used for it."""

import argparse
import re
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GOAL = 8000


def run(command, seed, seconds):
    try:
        done = subprocess.run(["bash", "-c", f"{command} +seed={seed}"], capture_output=True, text=True,
                              timeout=seconds)
    except subprocess.TimeoutExpired:
        return seed, None, "time-out", None
    lines = done.stdout.splitlines()
    figure = re.search(r"^FIGURE candidates_per_kcycle (\d+)$", done.stdout, re.M)
    header = re.search(rf"^test workload, seed {seed},", done.stdout, re.M)
    window = re.search(r"cand_ready low in (\d+) cycles", done.stdout)
    low = int(window.group(1)) if window else None
    if not header:
        return seed, None, "the bench did not take the seed", low
    if done.returncode != 0 or "BENCH FAIL" in done.stdout or not any(line == "BENCH PASS" for line in lines):
        failures = [line for line in lines if line.startswith("BENCH FAIL")]
        return seed, int(figure.group(1)) if figure else None, failures[0] if failures else "no BENCH PASS", low
    if not figure:
        return seed, None, "no figure", low
    return seed, int(figure.group(1)), "", low


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cmd", default="build/check/bench_helper/bench/run.test=workload.log.cmd",
                        help="sign-off's command file of the workload run")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--last", type=int, default=160)
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--seconds", type=int, default=120)
    options = parser.parse_args()

    command = (ROOT / options.cmd).read_text().strip()
    if "+test=workload" not in shlex.split(command):
        sys.exit(f"sweep: {options.cmd} is not the workload run")
    seeds = range(options.first, options.last + 1)
    with ThreadPoolExecutor(options.jobs) as pool:
        results = list(pool.map(lambda seed: run(command, seed, options.seconds), seeds))

    print(f"command: {command} +seed=N")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Seeds")
    for column in range(10):
        print(f"     - +{column}")
    for start in range(0, len(results), 10):
        row = results[start:start + 10]
        print(f"   * - {row[0][0]} to {row[-1][0]}")
        for seed, figure, problem, _ in row:
            text = "no figure" if figure is None else f"{figure:,}"
            print(f"     - {text}{' (failed)' if problem else ''}")
        for _ in range(10 - len(row)):
            print("     -")
    print()

    figures = [figure for _, figure, problem, _ in results if figure is not None and not problem]
    failed = [(seed, problem) for seed, _, problem, _ in results if problem]
    short = [(seed, figure) for seed, figure, _, _ in results if figure is not None and figure < GOAL]
    lows = [low for *_, low in results if low is not None]
    if figures:
        print(f"seeds {seeds.start} to {seeds.stop - 1}: {len(figures)} with a figure, lowest {min(figures):,}, "
              f"median {statistics.median(figures):,.0f}, highest {max(figures):,}")
    if lows:
        print(f"cand_ready low in the window: {min(lows)} to {max(lows)} cycles of 2,400, "
              f"{sum(1 for low in lows if low)} seeds with any")
    print(f"below {GOAL:,}: {len(short)}")
    for seed, figure in short:
        print(f"  seed {seed}: {figure:,}")
    print(f"failed runs: {len(failed)}")
    for seed, problem in failed:
        print(f"  seed {seed}: {problem}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
