#!/usr/bin/env python3
"""Functional static IR drop of both levels, summed per rail."""

import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_shift  # noqa: E402

ROOT = ir_shift.ROOT
LEVELS = ("icf_partition", "ibar_icf")

# the drops of the two levels add; 3% at 1.25 times the power is 2.4% at the measured power
LIMIT_PCT = 2.4

# batch bank power for IR at full rate (Specification, Power grid and IR drop)
BANK_MW = 1.0


def report(level, folder):
    path = folder / level / "report.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        sys.exit(f"ir_func: cannot read {path}: {error}")


def figure(data, level, name):
    value = data.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        sys.exit(f"ir_func: the {level} report has no {name}")
    return float(value)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", nargs="?", type=Path, default=ROOT / "build/signoff",
                        help="folder of the sign-off runs of both levels")
    parser.add_argument("--out", type=Path, default=ROOT / "build/ftir/ir_func")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    reports = {level: report(level, args.signoff) for level in LEVELS}
    signed = {level: figure(reports[level], level, "ir_drop_pct") for level in LEVELS}
    partition_w = figure(reports["icf_partition"], "icf_partition", "power_mw") * 1e-3
    power_tsv = args.signoff.absolute() / "ibar_icf/power/instances.tsv"
    if not power_tsv.is_file():
        sys.exit(f"ir_func: cannot read {power_tsv}")

    # Sign-off adds the bank power that the specification sets for IR to what the
    # banks' Liberty gives (5.85 mW each at TT), so the top's drop is solved again
    # here with the workload's cell power from sign-off's report and each bank at
    # the specification's figure.
    args.corner, args.macro_mw = "TT", BANK_MW
    supply = ir_shift.SUPPLY[args.corner]
    bumps = subprocess.run([sys.executable, str(ROOT / "scripts/bumps.py"), "--vsrc", str(args.out),
                            "--supply", str(supply)], capture_output=True, text=True)
    if bumps.returncode != 0:
        sys.exit(f"ir_func: bumps.py failed: {bumps.stderr.strip()}")
    top = ir_shift.run_level("ibar_icf", {
        "IR_MODE": "func",
        "IR_ODB": str(ir_shift.TOP / "6_final.odb"),
        "IR_SPEF": str(ir_shift.TOP / "6_final.spef"),
        "IR_POWER_TSV": str(power_tsv),
        "IR_VSRC": str(args.out / "ibar_icf.%NET%.vsrc"),
        "IR_PARTITION_W": str(partition_w)}, args)

    lines = [f"# static IR drop of the workload at the {args.corner} corner ({supply} V)",
             f"# top: own analysis, cell power from {power_tsv.relative_to(ROOT)}, banks at {BANK_MW} mW, "
             f"partitions at {partition_w * 1e3:.2f} mW, total {float(top['total_power_w']) * 1e3:.2f} mW",
             f"# partition: sign-off's figure {signed['icf_partition']:.3f}% (worst rail)",
             f"# sign-off's own top figure, with the banks at their Liberty power and the "
             f"specification's added: {signed['ibar_icf']:.3f}%",
             f"{'rail':<5} {'top_pct':>8} {'part_pct':>8} {'sum_pct':>8} {'limit':>6}  result"]
    failed = False
    for net in ("VDD", "VSS"):
        top_pct = 100 * float(top[f"drop_v.{net}"]) / supply
        total = top_pct + signed["icf_partition"]
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{net:<5} {top_pct:8.3f} {signed['icf_partition']:8.3f} {total:8.3f} {LIMIT_PCT:6.1f}  {verdict}")
    text = "\n".join(lines) + "\n"
    (args.out / "ir_func.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
