#!/usr/bin/env python3
"""Flow figures against the open items"""
import argparse
import fnmatch
import re
import sys
from pathlib import Path

# Stage reports, latest first
STAGES = [
    ("finish", "6_finish.rpt"),
    ("global route", "5_global_route.rpt"),
    ("clock tree", "4_cts_final.rpt"),
    ("placement", "3_detailed_place.rpt"),
]
FIGURE = re.compile(r"^(wns|tns|worst slack) (max|min) (\S+)")


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    for key in keys:
        parts = key.split(":")
        if len(parts) >= 2 and fnmatch.fnmatch(level, parts[0]) and parts[1] == check:
            return key
    return None


def read_figures(report):
    figures = {}
    for line in report.read_text().splitlines():
        match = FIGURE.match(line.strip())
        if match:
            name = f"{match.group(1)} {match.group(2)}"
            try:
                figures[name] = float(match.group(3))
            except ValueError:
                raise SystemExit(f"FAIL cannot read '{line.strip()}' in {report}")
    return figures


SUMMARY = re.compile(r"^final: (\w+)\s+setup WNS\s+(\S+) TNS\s+(\S+)\s+hold WNS\s+(\S+) TNS\s+(\S+)")


def read_summary(summary):
    figures = {}
    for line in summary.read_text().splitlines():
        if not line.strip():
            continue
        match = SUMMARY.match(line.strip())
        if not match:
            raise SystemExit(f"FAIL cannot read '{line.strip()}' in {summary}")
        corner = match.group(1)
        for name, value in zip(("setup wns", "setup tns", "hold wns", "hold tns"), match.groups()[1:]):
            figures[f"{corner} {name}"] = float(value)
    return figures


def router_violations(reports):
    drc = reports / "5_route_drc.rpt"
    if not drc.exists():
        return None
    return sum(1 for line in drc.read_text().splitlines() if line.startswith("violation type"))


def judge(keys, level, slack_values, reports, pending):
    failures = 0
    if min(slack_values) < 0:
        key = listed(keys, level, "slack")
        if key:
            print(f"  negative slack, listed as {key}")
        else:
            print(f"FAIL {level}: negative slack {min(slack_values):g} ps is not listed in {pending}")
            failures += 1
    violations = router_violations(reports)
    if violations is not None:
        print(f"  router violations: {violations}")
        if violations:
            key = listed(keys, level, "routing")
            if key:
                print(f"  router violations listed as {key}")
            else:
                print(f"FAIL {level}: {violations} router violations are not listed in {pending}")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--level", nargs=2, action="append", metavar=("NAME", "REPORTS"), required=True)
    args = parser.parse_args()
    keys = read_pending(args.pending)
    failures = 0
    for level, folder in args.level:
        reports = Path(folder)
        summary = reports / "final_summary.txt"
        if summary.exists():
            figures = read_summary(summary)
            if not figures:
                print(f"FAIL {level}: no figures in {summary}")
                failures += 1
                continue
            print(f"{level} at the final database: " + ", ".join(f"{name} {value:g}" for name, value in sorted(figures.items())))
            slack_values = [value for name, value in figures.items() if name.endswith("wns")]
            failures += judge(keys, level, slack_values, reports, args.pending)
            continue
        found = [(stage, reports / name) for stage, name in STAGES if (reports / name).exists()]
        if not found:
            print(f"FAIL {level}: no stage report in {reports}")
            failures += 1
            continue
        stage, report = found[0]
        figures = read_figures(report)
        if "wns max" not in figures:
            print(f"FAIL {level}: no setup slack in {report}")
            failures += 1
            continue
        print(f"{level} at {stage}: " + ", ".join(f"{name} {value:g}" for name, value in sorted(figures.items())))
        slack_values = [value for name, value in figures.items() if name.startswith(("wns", "worst slack"))]
        failures += judge(keys, level, slack_values, reports, args.pending)
    print("CHECK FLOW " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
