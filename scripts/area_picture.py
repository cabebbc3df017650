#!/usr/bin/env python3
# ------------------------------------------------------------------
# area_picture.py: SVG picture of the cells in one area of a DEF
# ------------------------------------------------------------------
#
# Draws every placed cell of the DEF that lies in the area (x0 y0 x1 y1
# in um) as its outline from the LEF, physical-only cells (fill, decap,
# taps) left out, standing cells grey and the cells that each --mark
# pattern names in its colour, with a legend. Fails if the DEF has no
# COMPONENTS section or a cell's master is not in the LEFs.

import argparse
import fnmatch
import re
import sys

PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|fakediode|diode)_")


def sizes(paths):
    result = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
                continue
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                result[macro] = (float(match.group(1)), float(match.group(2)))
    return result


def components(path):
    units = 1000.0
    cells = []
    text = open(path).read()
    match = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if match:
        units = float(match.group(1))
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit("area_picture: %s has no COMPONENTS section" % path)
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                          entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--mark", action="append", default=[],
                        help="PATTERN=COLOUR=LABEL: cells whose name matches, in that colour")
    parser.add_argument("--title", default="")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    masters = sizes(arguments.lef)
    x0, y0, x1, y1 = arguments.area
    scale = 1200.0 / (x1 - x0)
    width, height = 1200, int((y1 - y0) * scale)
    marks = [tuple(mark.split("=", 2)) for mark in arguments.mark]
    counts = [0] * len(marks)
    shapes = []
    drawn = 0
    for name, master, x, y, orient in components(arguments.def_file):
        if PHYSICAL.search(master):
            continue
        if master not in masters:
            sys.exit("area_picture: no LEF size for %s" % master)
        w, h = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        colour, layer = "#c8c8c8", 0
        for index, (pattern, mark_colour, label) in enumerate(marks):
            if fnmatch.fnmatchcase(name, pattern):
                colour, layer = mark_colour, 1
                counts[index] += 1
                break
        shapes.append((layer, '<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="#505050" '
                              'stroke-width="0.3"><title>%s (%s)</title></rect>' % (
                                  (x - x0) * scale, (y1 - y - h) * scale, w * scale, h * scale, colour, name, master)))
        drawn += 1
    lines = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="0 0 %d %d">' % (
        width, height + 60, width, height + 60),
        '<rect width="%d" height="%d" fill="white"/>' % (width, height + 60)]
    lines += [shape for layer, shape in sorted(shapes, key=lambda item: item[0])]
    legend = ["%s, x %g to %g um, y %g to %g um; grey: other cells (fill, decap and taps left out)" % (
        arguments.title, x0, x1, y0, y1)]
    legend += ["%s: %s (%d)" % (colour, label, count) for (pattern, colour, label), count in zip(marks, counts)]
    for row, text in enumerate(legend):
        lines.append('<text x="6" y="%d" font-family="sans-serif" font-size="13" fill="%s">%s</text>' % (
            height + 16 + 14 * row if row < 1 else height + 16 + 14 * row, "black" if row == 0 else text.split(":")[0],
            text))
    lines.append("</svg>")
    with open(arguments.output, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("area_picture: %d cells drawn in %s, %s" % (drawn, arguments.output,
                                                      ", ".join("%s %d" % (m[2], c) for m, c in zip(marks, counts))))


if __name__ == "__main__":
    main()
