#!/usr/bin/env python3
"""Targets of the specification that sign-off does not measure. The hit latency is
left to sign-off, whose goal reads it from the bench."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = ROOT / "build/flow/ibar_icf/results/asap7/ibar_icf/eco4/6_final.odb"
PART = ROOT / "build/flow/icf_partition/results/asap7/icf_partition/eco/6_final.odb"

UTILIZATION_PCT = 54.0
UTILIZATION_BAND_PCT = 0.5
CHANNEL_UM = 12.0
SLVT_PCT = 32.0
CHAINS = 8
BALANCE_PCT = 2.0


class Report:
    def __init__(self):
        self.rows = []

    def add(self, name, limit, value, passed):
        self.rows.append((name, limit, value, "PASS" if passed else "FAIL"))

    def missing(self, name, limit, reason):
        self.rows.append((name, limit, reason, "FAIL"))

    def text(self):
        widths = [max(len(str(row[i])) for row in self.rows + [("target", "limit", "measured", "")]) for i in range(3)]
        lines = [f"{'target':<{widths[0]}}  {'limit':<{widths[1]}}  {'measured':<{widths[2]}}  result"]
        lines += [f"{name:<{widths[0]}}  {limit:<{widths[1]}}  {value:<{widths[2]}}  {verdict}"
                  for name, limit, value, verdict in self.rows]
        return "\n".join(lines) + "\n"


def measure(odb, label, out, timeout):
    """The figures that targets.tcl writes for one database, or the reason there are none."""
    if not odb.is_file():
        return None, f"no database {odb}"
    figures = out / f"{label}.figures"
    figures.unlink(missing_ok=True)
    env = os.environ | {"TARGETS_ODB": str(odb), "TARGETS_OUT": str(figures)}
    try:
        done = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(ROOT / "scripts/targets.tcl")],
                              env=env, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"openroad timed out on {odb.name}"
    (out / f"{label}.log").write_text(done.stdout + done.stderr)
    if done.returncode != 0 or not figures.is_file() or "Error" in done.stdout + done.stderr:
        return None, f"openroad failed on {odb.name}, see {out / (label + '.log')}"
    found = {"chain": {}, "channel": {}}
    for line in figures.read_text().splitlines():
        key, *values = line.split()
        if key == "chain":
            found["chain"][values[0]] = (int(values[1]), values[2])
        elif key == "channel":
            found["channel"][values[0]] = float(values[1])
        else:
            found[key] = values[0]
    return found, None


def judge_level(report, level, found, why):
    if found is None:
        for name, limit in (("slvt_share", f"<= {SLVT_PCT}%"), ("scan_chains", f"= {CHAINS}"),
                            ("scan_balance", f"<= {BALANCE_PCT}%")):
            report.missing(f"{level} {name}", limit, why)
        return
    cells = int(found["cells"])
    if cells == 0:
        report.missing(f"{level} slvt_share", f"<= {SLVT_PCT}%", "no standard cell")
    else:
        share = 100 * int(found["slvt_cells"]) / cells
        report.add(f"{level} slvt_share", f"<= {SLVT_PCT}%", f"{share:.1f}% ({found['slvt_cells']} of {cells})",
                   share <= SLVT_PCT)

    chains = found["chain"]
    broken = {port: end for port, (length, end) in chains.items() if not end.startswith("scan_out")}
    report.add(f"{level} scan_chains", f"= {CHAINS}",
               f"{len(chains)}" + (f", broken: {', '.join(sorted(broken))}" if broken else ""),
               len(chains) == CHAINS and not broken)
    lengths = [length for length, end in chains.values()]
    if not lengths or max(lengths) == 0:
        report.missing(f"{level} scan_balance", f"<= {BALANCE_PCT}%", "no chain")
    else:
        spread = 100 * (max(lengths) - min(lengths)) / max(lengths)
        report.add(f"{level} scan_balance", f"<= {BALANCE_PCT}%",
                   f"{spread:.2f}% ({min(lengths)} to {max(lengths)} flops)", spread <= BALANCE_PCT and not broken)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", type=Path, default=Path(os.environ.get("TARGETS_TOP_ODB", TOP)))
    parser.add_argument("--partition", type=Path, default=Path(os.environ.get("TARGETS_PART_ODB", PART)))
    parser.add_argument("--out", type=Path, default=ROOT / "build/ftir/targets")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    report = Report()

    # partition
    part, why = measure(args.partition, "icf_partition", args.out, args.timeout)
    if part is None:
        report.missing("icf_partition utilization", f"{UTILIZATION_PCT} +- {UTILIZATION_BAND_PCT}%", why)
    else:
        used = 100 * float(part["placed_um2"]) / float(part["core_um2"])
        report.add("icf_partition utilization", f"{UTILIZATION_PCT} +- {UTILIZATION_BAND_PCT}%", f"{used:.2f}%",
                   abs(used - UTILIZATION_PCT) <= UTILIZATION_BAND_PCT)
    judge_level(report, "icf_partition", part, why)

    # top
    top, why = measure(args.top, "ibar_icf", args.out, args.timeout)
    if top is None:
        report.missing("ibar_icf channels", f"<= {CHANNEL_UM} um", why)
    elif len(top["channel"]) < 3:
        report.missing("ibar_icf channels", f"<= {CHANNEL_UM} um", f"{len(top['channel'])} channels, 3 expected")
    else:
        for name, width in sorted(top["channel"].items()):
            report.add(f"ibar_icf channel {name}", f"<= {CHANNEL_UM} um", f"{width:.2f} um", width <= CHANNEL_UM)
    judge_level(report, "ibar_icf", top, why)

    text = report.text()
    (args.out / "targets.txt").write_text(text)
    print(text, end="")
    sys.exit(1 if any(row[3] != "PASS" for row in report.rows) else 0)


if __name__ == "__main__":
    main()
