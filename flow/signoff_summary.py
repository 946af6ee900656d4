#!/usr/bin/env python3
# Sign-off summary

import argparse
import json
import os
import sys

FIGURES = ["setup_slack_ns", "hold_slack_ns", "power_mw", "ir_drop_pct", "router_violations",
           "utilisation_pct", "bench_cu64_cycles", "bench_mbist_cycles"]

parser = argparse.ArgumentParser()
parser.add_argument("--parts", required=True)
parser.add_argument("--report", action="append", default=[])
args = parser.parse_args()

# Read the outcome of every part
failed = []
print("signoff: summary")
for line in open(args.parts):
    part, _, status = line.split()
    print("  %-16s %s" % (part, "pass" if status == "0" else "FAIL (exit %s)" % status))
    if status != "0":
        failed.append(part)

# Show each report's verdict, failed checks and main figures
for path in args.report:
    if not os.path.exists(path):
        print("  %s: no report" % path)
        continue
    report = json.load(open(path))
    print("  %s: %s" % (path, report.get("verdict")))
    for name, check in sorted(report.get("checks", {}).items()):
        if check.get("status") not in ("pass", "n/a"):
            print("    %s %s" % (name, check.get("status")))
    figures = report.get("figures", {})
    shown = ["%s %.4g" % (name, figures[name]) for name in FIGURES if name in figures]
    if shown:
        print("    " + ", ".join(shown))

if failed:
    print("signoff: FAIL in %s" % ", ".join(failed))
    sys.exit(1)
print("signoff: every part passed")
