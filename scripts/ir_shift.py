#!/usr/bin/env python3
"""Static IR drop of scan shift, the partition and the top summed per rail."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = ROOT / "build/flow/ibar_icf/results/asap7/ibar_icf/eco4"
PART = ROOT / "build/flow/icf_partition/results/asap7/icf_partition/eco"
VIEWS = ROOT / "build/flow/icf_partition/views"
SUPPLY = {"SS": 0.63, "TT": 0.7, "FF": 0.77}
VIEW = {"SS": "slow", "TT": "typical", "FF": "fast"}

# 3% per rail at 1.25 times the shift power
SCALE = 1.25
LIMIT_PCT = 3.0


def fail(message):
    print(f"ir_shift: {message}", file=sys.stderr)
    sys.exit(1)


def run_level(level, settings, args):
    log = args.out / f"{level}.log"
    result = args.out / f"{level}.result"
    result.unlink(missing_ok=True)
    env = os.environ | settings | {
        "ICF_ROOT": str(ROOT), "IR_LEVEL": level, "IR_OUT": str(args.out),
        "IR_CORNER": args.corner, "IR_SUPPLY": str(SUPPLY[args.corner]), "IR_MACRO_MW": str(args.macro_mw)}
    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), str(ROOT / "scripts/ir_shift.tcl")]
    try:
        with log.open("w") as handle:
            done = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"{level} timed out after {args.timeout} s, see {log}")
    if done.returncode != 0 or not result.is_file():
        fail(f"{level} failed (exit {done.returncode}), see {log}")
    for line in log.read_text().splitlines():
        if line.startswith("[ERROR") or line.startswith("Error"):
            fail(f"{level}: {line}")
    values = dict(line.split(" ", 1) for line in result.read_text().splitlines())
    for key in ("total_power_w", "drop_v.VDD", "drop_v.VSS"):
        if key not in values:
            fail(f"{level} gave no {key}, see {log}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", default="TT", choices=sorted(SUPPLY), help="Liberty corner for power")
    parser.add_argument("--macro-mw", type=float, default=0.05, help="power of each SRAM and bank in shift")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ftir/ir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    supply = SUPPLY[args.corner]

    core = os.environ.get("IR_CORE_AREA", "").split()
    bumps = subprocess.run([sys.executable, str(ROOT / "scripts/bumps.py"), "--vsrc", str(args.out),
                            "--supply", str(supply)] + (["--core", *core] if core else []),
                           capture_output=True, text=True)
    if bumps.returncode != 0:
        fail(f"bumps.py failed: {bumps.stderr.strip()}")

    vcd = os.environ.get("IR_VCD", "")
    shared = {"IR_VCD": vcd}
    part = run_level("icf_partition", shared | {
        "IR_ODB": os.environ.get("IR_PART_ODB", str(PART / "6_final.odb")),
        "IR_SPEF": os.environ.get("IR_PART_SPEF", str(PART / "6_final.spef")),
        "IR_VCD_SCOPE": os.environ.get("IR_VCD_SCOPE_PART", "")}, args)

    # each partition copy draws the partition's own shift power at its pins
    view = VIEWS / f"icf_partition_{VIEW[args.corner]}.lib"
    top = run_level("ibar_icf", shared | {
        "IR_ODB": os.environ.get("IR_TOP_ODB", str(TOP / "6_final.odb")),
        "IR_SPEF": os.environ.get("IR_TOP_SPEF", str(TOP / "6_final.spef")),
        "IR_VCD_SCOPE": os.environ.get("IR_VCD_SCOPE_TOP", ""),
        "IR_VSRC": str(args.out / "ibar_icf.%NET%.vsrc"),
        "IR_PARTITION_W": part["total_power_w"],
        "IR_PARTITION_LIB": os.environ.get("IR_PARTITION_LIB", str(view) if view.is_file() else "")}, args)

    lines = [f"# static IR drop in scan shift at the {args.corner} corner ({supply} V)",
             f"# drops scaled by {SCALE}, since a static drop is linear in the current",
             f"# activity: {part['activity']}",
             f"# power: partition {float(part['total_power_w']) * 1e3:.2f} mW "
             f"(SRAMs {float(part['macro_power_w']) * 1e3:.2f}), top {float(top['total_power_w']) * 1e3:.2f} mW "
             f"(banks and partitions {float(top['macro_power_w']) * 1e3:.2f})",
             f"{'rail':<5} {'top_mV':>8} {'part_mV':>8} {'sum_mV':>8} {'sum_pct':>8} {'limit':>6}  result"]
    failed = False
    for net in ("VDD", "VSS"):
        top_mv = float(top[f"drop_v.{net}"]) * SCALE * 1e3
        part_mv = float(part[f"drop_v.{net}"]) * SCALE * 1e3
        total = top_mv + part_mv
        percent = 100 * total / (supply * 1e3)
        verdict = "PASS" if percent <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net:<5} {top_mv:8.2f} {part_mv:8.2f} {total:8.2f} {percent:8.2f} {LIMIT_PCT:6.1f}  {verdict}")
    text = "\n".join(lines) + "\n"
    (args.out / "ir_shift.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
