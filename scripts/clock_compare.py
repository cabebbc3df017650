#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_compare.py: each region's insertion and skew in two clock
# reports, side by side
# ------------------------------------------------------------------
#
# Reads the region tables of two reports of scripts/clock_report.tcl
# (the start of an ECO and its result) and prints each region's
# insertion and skew at each corner in both, with the difference. It
# fails if either report has no region table or their regions differ.

import re
import sys


def regions(path):
    rows = {}
    for line in open(path):
        match = re.match(r"(IF|G\d|clk_\w+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(slow|fast)\s+([\d.]+)\s+[\d.]+\s+\w+\s+([\d.]+)", line)
        if match:
            rows[(match.group(1), match.group(5))] = (int(match.group(2)), float(match.group(6)), float(match.group(7)))
    if not rows:
        sys.exit("clock_compare: %s has no region table" % path)
    return rows


before, after = regions(sys.argv[1]), regions(sys.argv[2])
if set(before) != set(after):
    sys.exit("clock_compare: the reports have other regions")
print("clock_compare: %s (before) and %s (after), ns" % (sys.argv[1], sys.argv[2]))
print("%-6s %-5s %6s %6s %9s %9s %7s %7s %7s %7s" % (
    "region", "corner", "sinks", "sinks", "insertion", "insertion", "change", "skew", "skew", "change"))
for key in sorted(before, key=lambda k: (k[0], k[1] == "fast")):
    b, a = before[key], after[key]
    print("%-6s %-5s %6d %6d %9.3f %9.3f %+7.3f %7.3f %7.3f %+7.3f" % (
        key[0], key[1], b[0], a[0], b[1], a[1], a[1] - b[1], b[2], a[2], a[2] - b[2]))
