#!/usr/bin/env python3
# ------------------------------------------------------------------
# growth.py: cell area growth by class across stage dumps
# ------------------------------------------------------------------

import argparse
import collections
import re
import sys
from pathlib import Path

CLOCK_PORTS = ("clk_core", "clk_cfg", "clk_fs")
SCAN_ENABLE = "scan_en"

NOT_CELL_AREA = re.compile(r"__(tapvpwrvgnd|fill|decap)")
DIODE = re.compile(r"__diode")
REPEATER = re.compile(r"__(clk)?(buf|inv)")
CLOCK_MUX = re.compile(r"__mux2_")
TIE = re.compile(r"__conb_")
PIN = re.compile(r"^([^<>]+)([<>])(.+)$")

CLASSES = (
    "placement buffers",
    "scan port buffers",
    "scan-enable tree",
    "lockup latches",
    "port buffers",
    "clock tree",
    "shift delay cells",
    "slew and cap buffers",
    "tie cells split",
    "setup buffers",
    "hold buffers",
    "logic rebuilt, added",
    "logic rebuilt, removed",
    "buffers removed",
    "resized up",
    "resized down",
    "resized, same area",
    "antenna repeaters",
    "antenna diodes",
    "unclassified",
)


class DumpError(Exception):
    pass


# ------------------------------------------------------------------
# Dumps
# ------------------------------------------------------------------

class Stage:
    def __init__(self, path):
        self.path = Path(path)
        self.name = self.path.stem
        self.ports = {}
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.read(path)

    def fail(self, number, message):
        raise DumpError(f"{self.path}:{number}: {message}")

    def read(self, path):
        ended = None
        with open(path) as dump:
            for number, line in enumerate(dump, 1):
                fields = line.split()
                if not fields or fields[0].startswith("#"):
                    continue
                if ended is not None:
                    self.fail(number, "line after the end line")
                kind = fields[0]
                if kind == "port" and len(fields) == 4:
                    self.ports[fields[1]] = fields[3]
                elif kind == "cell" and len(fields) >= 6:
                    self.read_cell(number, fields)
                elif kind == "end" and len(fields) == 3 and fields[2] == "cells":
                    ended = (number, fields[1])
                else:
                    self.fail(number, f"unparsed line: {line.strip()[:80]}")
        if ended is None:
            raise DumpError(f"{self.path}: no end line, the dump is cut short")
        number, count = ended
        if count != str(len(self.cells)):
            self.fail(number, f"end line counts {count} cells, the dump holds {len(self.cells)}")
        for port in (SCAN_ENABLE,) + CLOCK_PORTS:
            if port not in self.ports:
                raise DumpError(f"{self.path}: no port {port}")

    def read_cell(self, number, fields):
        name, master, kind, source, area = fields[1:6]
        if name in self.cells:
            self.fail(number, f"cell {name} twice")
        try:
            area = float(area)
        except ValueError:
            self.fail(number, f"area {area} of {name} is no number")
        inputs, outputs = [], []
        for token in fields[6:]:
            match = PIN.match(token)
            if not match:
                self.fail(number, f"pin {token} of {name} unparsed")
            pin, direction, net = match.groups()
            (inputs if direction == "<" else outputs).append(net)
            if direction == "<":
                self.loads[net].append(name)
        self.cells[name] = {"master": master, "type": kind, "source": source,
                            "area": area, "inputs": inputs, "outputs": outputs}

    def counted(self, name):
        cell = self.cells[name]
        return cell["type"] not in ("BLOCK", "CORE_WELLTAP") and not NOT_CELL_AREA.search(cell["master"])

    def cell_area(self, diodes):
        cells = [name for name in self.cells if self.counted(name)
                 and (diodes or not DIODE.search(self.cells[name]["master"]))]
        return len(cells), sum(self.cells[name]["area"] for name in cells)

    # Buffers and inverters reached from a port through buffers and
    # inverters alone
    def buffer_tree(self, port):
        tree = set()
        nets = [self.ports[port]]
        while nets:
            net = nets.pop()
            for name in self.loads.get(net, ()):
                if name not in tree and REPEATER.search(self.cells[name]["master"]):
                    tree.add(name)
                    nets.extend(self.cells[name]["outputs"])
        return tree

    def clock_muxes(self):
        roots = {self.ports[port] for port in CLOCK_PORTS}
        return {name for name, cell in self.cells.items()
                if CLOCK_MUX.search(cell["master"]) and roots & set(cell["inputs"])}


# ------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------

def port_labels(stage):
    return {re.sub(r"[][]", "_", port) for port in stage.ports}


# The repair prefixes are the layout tool's own: rebuffer in placement
# and setup repair, load_slew and max_cap in electrical repair, remap
# for rebuilt logic, antbuf for repeaters in place of diodes. A split
# tie cell takes the name of its load, so it is known by its master.
def added_class(stage, name, scan_tree, labels):
    cell = stage.cells[name]
    master = cell["master"]
    if DIODE.search(master):
        return "antenna diodes"
    if re.match(r"antbuf\d+$", name):
        return "antenna repeaters"
    if name.startswith("clock_"):
        return "clock tree"
    if re.search(r"_scan_delay\d*$", name):
        return "shift delay cells"
    if name.startswith("scan_lockup_"):
        return "lockup latches"
    if re.match(r"scan_(in_buffer|out_buffer|out_driver)_\d+$", name):
        return "scan port buffers"
    if name in scan_tree:
        return "scan-enable tree"
    match = re.match(r"(.+)_buffer\d*$", name)
    if match and match.group(1) in labels:
        return "port buffers"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"rebuffer\d+$", name):
        return "placement buffers" if stage.name == "place" else "setup buffers"
    if re.match(r"(load_slew|max_cap)\d+$", name):
        return "slew and cap buffers"
    if re.match(r"remap\d+$", name):
        return "logic rebuilt, added"
    if TIE.search(master) and cell["source"] == "TIMING":
        return "tie cells split"
    return "unclassified"


def removed_class(stage, name, scan_tree):
    cell = stage.cells[name]
    if DIODE.search(cell["master"]):
        return "antenna diodes"
    for pattern, kind in ((r"clock_", "clock tree"), (r"scan_lockup_", "lockup latches"),
                          (r"scan_(in_buffer|out_buffer|out_driver)_\d+$", "scan port buffers"),
                          (r"hold\d+$", "hold buffers")):
        if re.match(pattern, name):
            return kind
    if name in scan_tree:
        return "scan-enable tree"
    if REPEATER.search(cell["master"]):
        return "buffers removed"
    return "logic rebuilt, removed"


# A resized cell of the clock or scan enable tree counts with its tree
def resized_class(name, delta, clock_cells, scan_tree):
    if name.startswith("clock_") or name in clock_cells:
        return "clock tree"
    if name in scan_tree:
        return "scan-enable tree"
    if delta > 0:
        return "resized up"
    if delta < 0:
        return "resized down"
    return "resized, same area"


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def compare(old, new, rows, left_out, unclassified):
    labels = port_labels(new)
    new_tree = new.buffer_tree(SCAN_ENABLE)
    old_tree = old.buffer_tree(SCAN_ENABLE)
    clock_cells = new.clock_muxes()

    def count(kind, column, delta):
        row = rows[(kind, new.name)]
        row[column] += 1
        row["area"] += delta

    for name in new.cells.keys() - old.cells.keys():
        if not new.counted(name):
            left_out[(new.name, "added")] += 1
            continue
        kind = added_class(new, name, new_tree, labels)
        count(kind, "added", new.cells[name]["area"])
        if kind == "unclassified":
            unclassified.append((new.name, "added", name, new.cells[name]["master"]))

    for name in old.cells.keys() - new.cells.keys():
        if not old.counted(name):
            left_out[(new.name, "removed")] += 1
            continue
        count(removed_class(old, name, old_tree), "removed", -old.cells[name]["area"])

    for name in old.cells.keys() & new.cells.keys():
        before, after = old.cells[name], new.cells[name]
        if before["master"] == after["master"]:
            continue
        if old.counted(name) != new.counted(name):
            raise DumpError(f"{name} changed from {before['master']} to {after['master']} "
                            f"between {old.name} and {new.name}, across the cell area boundary")
        if not new.counted(name):
            continue
        delta = after["area"] - before["area"]
        count(resized_class(name, delta, clock_cells, new_tree), "resized", delta)

    # Every class together must give the change of the stage's area
    _, area_old = old.cell_area(diodes=True)
    _, area_new = new.cell_area(diodes=True)
    delta = sum(row["area"] for (kind, stage), row in rows.items() if stage == new.name)
    if abs(delta - (area_new - area_old)) > 0.01:
        raise DumpError(f"classes give {delta:.2f} um2 from {old.name} to {new.name}, "
                        f"the areas {area_new - area_old:.2f} um2")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def report(stages, rows, left_out, unclassified):
    first, last = stages[0], stages[-1]
    _, base = first.cell_area(diodes=False)
    lines = [f"Cell area growth from {first.name} to {last.name}", ""]

    lines.append("Cell area by stage, without taps, fill, decap, diodes and macros")
    lines.append(f"  {'stage':<8} {'cells':>8} {'um2':>11} {'growth %':>9}")
    for stage in stages:
        cells, area = stage.cell_area(diodes=False)
        lines.append(f"  {stage.name:<8} {cells:8d} {area:11.0f} {100.0 * (area - base) / base:9.2f}")
    lines.append("")

    lines.append(f"Growth by class and stage, in % of the {first.name} cell area ({base:.0f} um2)")
    lines.append(f"  {'class':<24} {'stage':<8} {'added':>7} {'removed':>8} {'resized':>8} {'um2':>10} {'growth %':>9}")
    totals = collections.Counter()
    for kind in CLASSES:
        for stage in stages[1:]:
            row = rows.get((kind, stage.name))
            if not row:
                continue
            lines.append(f"  {kind:<24} {stage.name:<8} {row['added']:7d} {row['removed']:8d} "
                         f"{row['resized']:8d} {row['area']:10.0f} {100.0 * row['area'] / base:9.2f}")
            for column in ("added", "removed", "resized", "area"):
                totals[column] += row[column]
                if kind != "antenna diodes":
                    totals["without " + column] += row[column]
    for label, prefix in (("total without diodes", "without "), ("total with diodes", "")):
        lines.append(f"  {label:<33} {totals[prefix + 'added']:7d} {totals[prefix + 'removed']:8d} "
                     f"{totals[prefix + 'resized']:8d} {totals[prefix + 'area']:10.0f} "
                     f"{100.0 * totals[prefix + 'area'] / base:9.2f}")
    lines.append("")

    lines.append("Taps, fill, decap and macros, not cell area")
    if left_out:
        for (stage, change), number in sorted(left_out.items()):
            lines.append(f"  {stage:<8} {number:7d} {change}")
    else:
        lines.append("  none changed")
    lines.append("")

    lines.append("Unclassified cells")
    if unclassified:
        for stage, change, name, master in sorted(unclassified):
            lines.append(f"  {stage:<8} {change:<8} {name} {master}")
    else:
        lines.append("  none")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Cell area growth by class between stage dumps.")
    parser.add_argument("dumps", nargs="+", help="stage dumps in flow order, each named STAGE.dump")
    arguments = parser.parse_args()
    if len(arguments.dumps) < 2:
        parser.error("two dumps at least")

    names = [Path(path).stem for path in arguments.dumps]
    if len(set(names)) != len(names):
        parser.error("each dump must be of another stage")

    try:
        stages = [Stage(path) for path in arguments.dumps]
        rows = collections.defaultdict(lambda: {"added": 0, "removed": 0, "resized": 0, "area": 0.0})
        left_out = collections.Counter()
        unclassified = []
        for old, new in zip(stages, stages[1:]):
            compare(old, new, rows, left_out, unclassified)
    except (DumpError, OSError) as error:
        print(f"growth: {error}", file=sys.stderr)
        return 1

    print(report(stages, rows, left_out, unclassified))
    return 0


if __name__ == "__main__":
    sys.exit(main())
