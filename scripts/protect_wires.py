#!/usr/bin/env python3
"""Sites under the start layout's wiring, for the spare stage.

A spare cell placed under an existing met1 wire or a via to met1 makes
the router move that net to reach the spare's pins, and a moved net on
a port or clock path moves the block's timing models. This script
reads the routed DEF of the spare stage's start, takes the met1
segments and the vias that land on met1 (li1 to met1 and met1 to met2)
of the nets named in a file (those of eco/spares/paths.tcl) and of
every clock net, widens each by a margin, and writes, for each
cell row that a shape crosses, the x intervals that it covers, as a
Tcl dict (row y -> flat list of x0 x1, in database units). The spare
stage treats them as occupied, so that no spare lies under another
net's met1 wiring. The output is generated into the build folder and
is not committed.
"""

import argparse
import bisect
import collections
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the start")
    parser.add_argument("--nets", required=True,
                        help="file of the net names to keep clear of (one a line, # for comments); "
                             "clock nets of the DEF are added")
    parser.add_argument("--margin", type=float, default=0.2, help="margin round each shape, um")
    parser.add_argument("--output", required=True, help="Tcl file to write")
    arguments = parser.parse_args()

    units = 1000
    rows = []
    boxes = []
    section = None
    layer = None
    vias_on_met1 = ("L1M1", "M1M2")
    point_re = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
    wanted = set()
    for line in open(arguments.nets):
        line = line.strip()
        if line and not line.startswith("#"):
            wanted.add(line.replace("\\", ""))
    if not wanted:
        raise SystemExit("protect_wires: %s names no net" % arguments.nets)
    nets = 0
    kept = 0
    keep = False
    found = set()
    with open(arguments.def_path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append(int(words[4]))
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END NETS"):
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                nets += 1
                name = stripped.split()[1].replace("\\", "")
                keep = name in wanted
                if keep:
                    found.add(name)
            if keep is False and "+ USE CLOCK" in stripped:
                keep = True
            if "+ USE " in stripped and keep:
                kept += 1
            if not keep:
                continue
            if "+ ROUTED " in stripped:
                stripped = stripped.split("+ ROUTED ", 1)[1]
            elif stripped.startswith("NEW "):
                stripped = stripped[4:]
            else:
                continue
            words = stripped.split()
            if not words:
                continue
            layer = words[0]
            points = []
            last = [None, None]
            for x, y in point_re.findall(stripped):
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                last = [x, y]
                points.append((x, y))
            tail = stripped.rstrip(" ;").split()
            via = tail[-1] if tail and not tail[-1].endswith(")") and tail[-1] != layer else None
            margin = int(arguments.margin * units)
            if via and "RECT" not in stripped:
                if any(via.startswith(name) for name in vias_on_met1) and points:
                    x, y = points[-1]
                    boxes.append((x - margin, y - margin, x + margin, y + margin))
                continue
            if layer == "met1" and len(points) == 2 and "RECT" not in stripped:
                (x0, y0), (x1, y1) = points
                boxes.append((min(x0, x1) - margin, min(y0, y1) - margin,
                              max(x0, x1) + margin, max(y0, y1) + margin))
    missing = wanted - found
    if missing:
        raise SystemExit("protect_wires: %d named nets are not in the DEF, such as %s"
                         % (len(missing), sorted(missing)[0]))
    if not rows or not boxes:
        raise SystemExit("protect_wires: %s has no rows or no met1 wiring" % arguments.def_path)

    rows = sorted(set(rows))
    height = min(b - a for a, b in zip(rows, rows[1:]) if b > a)
    intervals = collections.defaultdict(list)
    for x0, y0, x1, y1 in boxes:
        first = bisect.bisect_right(rows, y0) - 1
        for index in range(max(first, 0), len(rows)):
            row = rows[index]
            if row >= y1:
                break
            if row + height <= y0:
                continue
            intervals[row].append((x0, x1))
    merged_count = 0
    with open(arguments.output, "w") as output:
        output.write("# Generated by scripts/protect_wires.py from %s; do not edit.\n" % arguments.def_path)
        output.write("set protected_rows {\n")
        for row in sorted(intervals):
            spans = sorted(intervals[row])
            merged = []
            for x0, x1 in spans:
                if merged and x0 <= merged[-1][1]:
                    merged[-1][1] = max(merged[-1][1], x1)
                else:
                    merged.append([x0, x1])
            merged_count += len(merged)
            output.write("%d {%s}\n" % (row, " ".join("%d %d" % (a, b) for a, b in merged)))
        output.write("}\n")
    print("protect_wires: %d nets read, %d kept clear of (%d named, the rest clock nets), "
          "%d met1 shapes and vias, %d intervals in %d rows"
          % (nets, kept, len(wanted), len(boxes), merged_count, len(intervals)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
