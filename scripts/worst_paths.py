#!/usr/bin/env python3
# ============================================================================
# worst_paths.py
# Table of the worst paths from timing reports
# ============================================================================
"""Summarize the worst paths of report_checks JSON files.

Usage: worst_paths.py [--count N] REPORT.json [...]
"""

import argparse
import json
import re
import sys

CLASSES = [
    ("scan", lambda start, end: end.endswith("/SCD") or start.startswith("scan_") or end.startswith("scan_")),
    ("memory read", lambda start, end: "u_macro" in start),
    ("memory write", lambda start, end: "u_macro" in end),
    ("ADC capture", lambda start, end: start.startswith("adc_")),
    ("AHB port", lambda start, end: re.match(r"h(sel|addr|trans|write|size|wdata|ready|resetn)", start)
     or re.match(r"h(rdata|resp|readyout)", end)),
    ("output port", lambda start, end: end.startswith("out_")),
    ("crossing", lambda start, end: ("u_ahb." in start) != ("u_ahb." in end) or "_sync." in end),
    ("multiplier", lambda start, end: "multiply" in end or "product" in end),
    ("search loop", lambda start, end: "u_search" in end),
    ("interpolator", lambda start, end: "u_interp" in end),
    ("front end", lambda start, end: re.match(r"u_(hilbert|cordic|capture)", end)),
]


def classify(start, end):
    for name, test in CLASSES:
        if test(start, end):
            return name
    return "other"


def summarize(check):
    source = check["source_path"]
    launch = check["source_clock_path"][-1]["arrival"] if check.get("source_clock_path") else 0.0
    capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
    cells = 0
    wire = 0.0
    for before, after in zip(source, source[1:]):
        delay = after["arrival"] - before["arrival"]
        if before.get("instance") and before.get("instance") == after.get("instance"):
            cells += 1
        else:
            wire += delay
    data = source[-1]["arrival"] - source[0]["arrival"]
    share = wire / data if data > 0 else 0.0
    start = check["startpoint"]
    end = check["endpoint"]
    return {
        "start": start,
        "end": end,
        "slack": check["slack"] * 1e9,
        "depth": cells,
        "wire": share,
        "launch": launch * 1e9,
        "capture": capture * 1e9,
        "class": classify(start, end),
    }


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--count", type=int, default=10)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()

    for report in arguments.reports:
        with open(report) as handle:
            checks = json.load(handle).get("checks")
        if not checks:
            print(f"worst_paths: no paths in {report}", file=sys.stderr)
            return 1
        rows = sorted((summarize(check) for check in checks), key=lambda row: row["slack"])
        print(report)
        print(f"{'slack':>7}  {'depth':>5}  {'wire':>5}  {'launch':>6}  {'capture':>7}  "
              f"{'class':<13}  start -> end")
        for row in rows[:arguments.count]:
            print(f"{row['slack']:7.3f}  {row['depth']:5d}  {row['wire']:5.0%}  {row['launch']:6.3f}  "
                  f"{row['capture']:7.3f}  {row['class']:<13}  {row['start']} -> {row['end']}")
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
