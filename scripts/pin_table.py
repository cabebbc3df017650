#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_table.py: pin and supply strap tables from a routed DEF
# ------------------------------------------------------------------

import argparse
import re
from collections import defaultdict


# ------------------------------------------------------------------
# DEF pins
# ------------------------------------------------------------------

def read_pins(path):
    scale = 1000.0
    die = None
    statements = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / scale, numbers[3] / scale)
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                break
            elif inside:
                if line.lstrip().startswith("- "):
                    statements.append(line)
                else:
                    statements[-1] += line

    pins = {}
    for statement in statements:
        name = statement.split()[1].replace("\\", "")
        direction = re.search(r"DIRECTION (\w+)", statement).group(1)
        use = re.search(r"USE (\w+)", statement).group(1)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        origin = (int(place.group(1)) / scale, int(place.group(2)) / scale)
        shapes = []
        for layer, *corners in re.findall(r"LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            x0, y0, x1, y1 = (int(value) / scale for value in corners)
            shapes.append((layer, origin[0] + x0, origin[1] + y0, origin[0] + x1, origin[1] + y1))
        pins[name] = {"direction": direction, "use": use, "shapes": shapes}
    return die, pins


# ------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------

def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    if x0 <= 0:
        return "west"
    if x1 >= die[0]:
        return "east"
    if y0 <= 0:
        return "south"
    if y1 >= die[1]:
        return "north"
    return "inside"


def number(value):
    return "{:,.2f}".format(value)


def signal_rows(die, pins):
    edges = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] != "SIGNAL":
            continue
        shape = pin["shapes"][0]
        layer, x0, y0, x1, y1 = shape
        edge = edge_of(shape, die)
        along = (y0 + y1) / 2 if edge in ("west", "east") else (x0 + x1) / 2
        width = (y1 - y0) if edge in ("west", "east") else (x1 - x0)
        depth = (x1 - x0) if edge in ("west", "east") else (y1 - y0)
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        edges[edge].append({"name": name, "bus": bus, "bit": bit, "along": along, "layer": layer,
                            "width": width, "depth": depth, "direction": pin["direction"]})
    return edges


def bus_rows(entries, split_gap):
    buses = defaultdict(list)
    for entry in entries:
        buses[entry["bus"]].append(entry)
    runs = []
    for bus, bits in buses.items():
        bits.sort(key=lambda entry: entry["along"])
        run = [bits[0]]
        for entry in bits[1:]:
            if entry["along"] - run[-1]["along"] > split_gap:
                runs.append((bus, run))
                run = []
            run.append(entry)
        runs.append((bus, run))

    rows = []
    for bus, bits in runs:
        first, last = bits[0]["along"], bits[-1]["along"]
        steps = [round(b["along"] - a["along"], 2) for a, b in zip(bits, bits[1:])]
        indices = [entry["bit"] for entry in bits]
        among = sorted({entry["bus"] for entry in entries
                        if entry["bus"] != bus and first < entry["along"] < last})
        if indices[0] is None:
            label = bus
            order = ""
        elif len(indices) == 1:
            label = "%s[%d]" % (bus, indices[0])
            order = ""
        else:
            label = "%s[%d:%d]" % (bus, max(indices), min(indices))
            order = "index order" if indices in (sorted(indices), sorted(indices, reverse=True)) else "not in index order"
        rows.append({
            "port": label,
            "direction": "in" if bits[0]["direction"] == "INPUT" else "out",
            "bits": len(bits),
            "layer": bits[0]["layer"],
            "from": first,
            "to": last,
            "pitch": min(steps) if steps else None,
            "order": order,
            "among": among,
            "depth": bits[0]["depth"],
            "width": bits[0]["width"],
        })
    rows.sort(key=lambda row: row["from"])
    return rows


# ------------------------------------------------------------------
# Supply straps
# ------------------------------------------------------------------

def strap_rows(pins):
    rows = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        layers = sorted({shape[0] for shape in pin["shapes"]})
        centres = sorted((shape[2] + shape[4]) / 2 for shape in pin["shapes"])
        widths = sorted({round(shape[4] - shape[2], 3) for shape in pin["shapes"]})
        x_from = min(shape[1] for shape in pin["shapes"])
        x_to = max(shape[3] for shape in pin["shapes"])
        steps = sorted({round(b - a, 2) for a, b in zip(centres, centres[1:])})
        rows.append((name, "/".join(layers), len(centres), widths, centres[0], centres[-1], steps, x_from, x_to))
    return rows


# ------------------------------------------------------------------
# Output
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--split", type=float, default=10.0,
                        help="gap in um at which a bus is listed in parts")
    arguments = parser.parse_args()

    die, pins = read_pins(arguments.def_file)
    print("die %s x %s um, %d pins" % (number(die[0]), number(die[1]), len(pins)))

    for edge, entries in sorted(signal_rows(die, pins).items()):
        depths = sorted({(round(entry["depth"], 3), round(entry["width"], 3)) for entry in entries})
        print()
        print("%s edge: %d pins, depth x width %s" % (edge, len(entries), depths))
        for row in bus_rows(entries, arguments.split):
            position = number(row["from"]) if row["bits"] == 1 else "%s to %s" % (number(row["from"]), number(row["to"]))
            pitch = "%.2f" % row["pitch"] if row["pitch"] is not None else ""
            notes = [row["order"]] if row["order"] else []
            if row["among"]:
                notes.append("among its bits: " + ", ".join(row["among"]))
            print("  %-20s %-3s %3d %-5s %-26s %-6s %s" % (row["port"], row["direction"], row["bits"], row["layer"],
                                                           position, pitch, "; ".join(notes)))

    print()
    for name, layers, count, widths, low, high, steps, x_from, x_to in strap_rows(pins):
        print("%s %s straps %d width %s y %s to %s pitch %s x %s to %s" % (
            name, layers, count, widths, number(low), number(high), steps, number(x_from), number(x_to)))


if __name__ == "__main__":
    main()
