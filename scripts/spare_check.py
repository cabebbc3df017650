#!/usr/bin/env python3
"""Spare check: the layout with spares against the spare plan.

Reads the spare plan (eco/spares/plan.toml), the final DEF, the LEFs of
the cells and SRAMs, and the group report that the spare stage writes
(its groups' kinds, regions and points, and each cell's dont_touch as
the stage left it). Items, each PASS or FAIL:

  groups     every cell with the prefix belongs to a group of the report
             and the report's cells are those of the DEF; each group
             holds the plan's kinds and counts for its kind of group
             (standard, hold, port), and one tie cell
  regions    every clock region that the report names has groups; hold
             groups lie only in the plan's gated regions
  ties       every input of every spare is on a net of its own group's
             tie cell, at the plan's level (high for the plan's high
             pins, low for the rest); the tie nets reach nothing but
             their group's cells
  outputs    no spare output is on a net
  prefix     every cell on a tie net carries the prefix, and the stage
             left dont_touch on every spare and tie cell
  distance   no spare or tie cell lies in an SRAM keep-out or in the
             empty east end; every logic cell outside the SRAM keep-outs has a spare of
             every combinational kind of the standard group within the
             plan's reach (Manhattan, cell centres); the kinds that the
             plan leaves out of the cover and the groups' spread are
             reported
  clear      no spare or tie cell lies under the wiring that the plan
             keeps clear (the spans that scripts/protect_wires.py wrote)
  capacity   for each edge, a distinct spare of the select kind within
             that distance of every output register (a matching), and
             an inverter and a buffer of the plan's kinds within it of
             the registers' mean place
  utilization  standard cells, taps and SRAMs over the core, within the
             plan's bounds

Counts by kind and region are printed. The check fails if any item
fails, or if any input it needs is missing or can't be read.
"""

import argparse
import collections
import fnmatch
import re
import sys
import tomllib


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_lef(paths):
    """Size and pin directions of every macro of the LEFs."""
    macros = {}
    for path in paths:
        name = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "pins": {}, "class": ""}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                macros[name]["pins"][pin] = "SUPPLY"
            elif name and words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Units, die, core rows, components and net connections."""
    units = 1000.0
    die = None
    rows = []
    components = {}
    nets = {}
    section = None
    net = None
    collecting = False
    component_re = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as source:
        for line in source:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    values = [int(value) for value in re.findall(r"-?\d+", line)]
                    die = [value / units for value in values]
                elif line.startswith("ROW "):
                    words = line.split()
                    rows.append((int(words[3]) / units, int(words[4]) / units, int(words[7]), int(words[11]) / units))
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                match = component_re.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x) / units, int(y) / units, orient)
                elif line.strip().startswith("-"):
                    raise SystemExit("spare_check: component line not understood: %s" % line.strip())
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    nets[net] = []
                    stripped = stripped[2 + len(net):]
                    collecting = True
                if net is not None and collecting:
                    head, plus, _ = stripped.partition("+")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split(";")[0]):
                        nets[net].append((inst, pin))
                    if plus:
                        collecting = False
                if stripped.endswith(";"):
                    net = None
    if die is None or not components or not nets:
        raise SystemExit("spare_check: %s lacks a die area, components or nets" % path)
    return units, die, rows, components, nets


def read_groups(path):
    groups = {}
    cells = {}
    for line in open(path):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "group" and len(words) == 7:
            groups[words[1]] = {"kind": words[2], "region": words[3], "x": float(words[4]),
                                "y": float(words[5]), "cells": int(words[6])}
        elif words[0] == "cell" and len(words) == 7:
            cells[words[1]] = {"group": words[2], "master": words[3], "x": float(words[4]),
                               "y": float(words[5]), "dont_touch": words[6] == "1"}
        else:
            raise SystemExit("spare_check: line of %s not understood: %s" % (path, line.strip()))
    if not groups or not cells:
        raise SystemExit("spare_check: %s lists no groups or cells" % path)
    return groups, cells


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def keepouts(components, macros, die, core_x0, halo):
    """Each SRAM's box grown by the halo, stretched to the die edge
    behind it and westward to its neighbour in the row."""
    boxes = []
    for name, (master, x, y, orient) in components.items():
        if macros.get(master, {}).get("class") != "BLOCK":
            continue
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((x, y, x + width, y + height))
    middle = (die[1] + die[3]) / 2
    result = []
    for x0, y0, x1, y1 in boxes:
        north = (y0 + y1) / 2 > middle
        west = core_x0
        for ox0, oy0, ox1, oy1 in boxes:
            if ((oy0 + oy1) / 2 > middle) != north:
                continue
            if ox1 <= x0 and ox1 > west:
                west = ox1
        if north:
            result.append((west, y0 - halo, x1 + halo, die[3]))
        else:
            result.append((west, die[1], x1 + halo, y1 + halo))
    return result


def inside(boxes, x, y):
    return any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in boxes)


class Buckets:
    """Points in square buckets, for nearest-neighbour queries."""

    def __init__(self, size):
        self.size = size
        self.cells = collections.defaultdict(list)

    def add(self, x, y, item):
        self.cells[(int(x // self.size), int(y // self.size))].append((x, y, item))

    def nearest(self, x, y, limit):
        best = None
        best_distance = float("inf")
        reach = int(limit // self.size) + 1
        cx, cy = int(x // self.size), int(y // self.size)
        for i in range(cx - reach, cx + reach + 1):
            for j in range(cy - reach, cy + reach + 1):
                for px, py, item in self.cells.get((i, j), ()):
                    distance = abs(px - x) + abs(py - y)
                    if distance < best_distance:
                        best_distance = distance
                        best = item
        return best, best_distance

    def within(self, x, y, limit):
        reach = int(limit // self.size) + 1
        cx, cy = int(x // self.size), int(y // self.size)
        found = []
        for i in range(cx - reach, cx + reach + 1):
            for j in range(cy - reach, cy + reach + 1):
                for px, py, item in self.cells.get((i, j), ()):
                    if abs(px - x) + abs(py - y) <= limit:
                        found.append(item)
        return found


def matching(registers, candidates):
    """Size of a maximum matching of registers to candidates (lists of
    candidate names per register), by augmenting paths."""
    owner = {}

    def augment(register, seen):
        for candidate in candidates[register]:
            if candidate in seen:
                continue
            seen.add(candidate)
            if candidate not in owner or augment(owner[candidate], seen):
                owner[candidate] = register
                return True
        return False

    return sum(1 for register in registers if augment(register, set()))


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--groups", required=True, help="group report of the spare stage")
    parser.add_argument("--protected", required=True,
                        help="rows and x spans of the start's wiring that the spares keep clear of "
                             "(scripts/protect_wires.py)")
    arguments = parser.parse_args()

    with open(arguments.plan, "rb") as source:
        plan = tomllib.load(source)
    prefix = plan["prefix"]
    grid = plan["grid"]
    reach = grid["reach_um"]
    macros = read_lef(arguments.lef)
    units, die, rows, components, nets = read_def(arguments.def_path)
    groups, reported = read_groups(arguments.groups)

    failures = collections.defaultdict(list)
    passes = {}

    def master_of(name):
        return components[name][0]

    def centre(name):
        master, x, y, orient = components[name]
        width, height = macros[master]["size"]
        return x + width / 2, y + height / 2

    for name, (master, x, y, orient) in components.items():
        if master not in macros:
            raise SystemExit("spare_check: no LEF for %s of %s" % (master, name))

    # Pins of the DEF's nets, both ways
    pin_net = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net

    # ---------------- groups ----------------
    spares = {name for name in components if name.startswith(prefix)}
    tie_cell = plan["tie"]["cell"]
    members = collections.defaultdict(list)
    for name in sorted(spares):
        group = name[len(prefix):].split("_", 1)[0]
        members[group].append(name)
        if name not in reported:
            failures["groups"].append("%s is in the DEF, not in the group report" % name)
        elif reported[name]["group"] != group or reported[name]["master"] != master_of(name):
            failures["groups"].append("%s differs from the group report" % name)
    for name in reported:
        if name not in spares:
            failures["groups"].append("%s is in the group report, not in the DEF" % name)
    standard = plan["groups"]["standard"]
    extras = {"hold": plan["groups"]["hold"]["extra"]}
    for group, values in groups.items():
        expected = collections.Counter(standard)
        kind = values["kind"]
        if kind.startswith("port_"):
            expected.update(plan["groups"]["port"]["extra"])
        elif kind in extras:
            expected.update(extras[kind])
        elif kind not in ("grid", "edge"):
            failures["groups"].append("group %s has an unknown kind %s" % (group, kind))
        expected[tie_cell] += 1
        found = collections.Counter(master_of(name) for name in members.get(group, []))
        if found != expected:
            missing = expected - found
            more = found - expected
            failures["groups"].append("group %s (%s): missing %s, more %s" % (
                group, kind, dict(missing) or "none", dict(more) or "none"))
    for group in members:
        if group not in groups:
            failures["groups"].append("cells of group %s, which the report does not list" % group)
    passes["groups"] = "%d groups, %d spares and %d tie cells" % (
        len(groups), len(spares) - len(groups), len(groups))

    # ---------------- regions ----------------
    by_region = collections.defaultdict(collections.Counter)
    kinds_of_region = collections.defaultdict(collections.Counter)
    for group, values in groups.items():
        by_region[values["region"]][values["kind"]] += 1
        for name in members.get(group, []):
            kinds_of_region[values["region"]][master_of(name)] += 1
        if values["kind"] == "hold" and values["region"] not in plan["groups"]["hold"]["regions"]:
            failures["regions"].append("hold group %s lies in %s" % (group, values["region"]))
    for region, counts in by_region.items():
        if sum(counts.values()) == 0:
            failures["regions"].append("region %s has no group" % region)
    if sum(counts["hold"] for counts in by_region.values()) == 0:
        failures["regions"].append("no hold group")
    passes["regions"] = ", ".join("%s %d" % (region, sum(counts.values()))
                                  for region, counts in sorted(by_region.items()))

    # ---------------- ties and outputs ----------------
    high_pins = set(plan["tie"]["high_pins"])
    tie_level = {}
    for group in groups:
        tie = "%s%s_tie" % (prefix, group)
        if tie not in components:
            failures["ties"].append("group %s has no tie cell %s" % (group, tie))
            continue
        for level in (plan["tie"]["low"], plan["tie"]["high"]):
            net = pin_net.get((tie, level))
            if net:
                tie_level[net] = (group, level)
    inputs = outputs = 0
    for name in sorted(spares):
        group = name[len(prefix):].split("_", 1)[0]
        master = master_of(name)
        if master == tie_cell:
            continue
        for pin, direction in macros[master]["pins"].items():
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                want = plan["tie"]["high"] if "%s/%s" % (master, pin) in high_pins else plan["tie"]["low"]
                if net is None:
                    failures["ties"].append("%s/%s is on no net" % (name, pin))
                elif tie_level.get(net) != (group, want):
                    failures["ties"].append("%s/%s is on %s, not on its group's tie %s" % (name, pin, net, want))
            elif direction == "OUTPUT":
                outputs += 1
                if net is not None:
                    failures["outputs"].append("%s/%s drives %s" % (name, pin, net))
    for net, (group, level) in tie_level.items():
        for inst, pin in nets[net]:
            if inst == "PIN" or not inst.startswith("%s%s_" % (prefix, group)):
                failures["prefix" if not inst.startswith(prefix) else "ties"].append(
                    "tie net %s reaches %s/%s" % (net, inst, pin))
    passes["ties"] = "%d spare inputs on their groups' tie cells" % inputs
    passes["outputs"] = "%d spare outputs open" % outputs

    # ---------------- prefix and dont_touch ----------------
    for name, values in reported.items():
        if not values["dont_touch"]:
            failures["prefix"].append("%s was left without dont_touch" % name)
    passes["prefix"] = "%d cells with the prefix %s, each with dont_touch" % (len(reported), prefix)

    # ---------------- distance ----------------
    core_x0 = min(row[0] for row in rows)
    boxes = keepouts(components, macros, die, core_x0, grid["halo_um"])
    # The empty east end: east of the northern SRAM row's keep-out
    east_end = max(x1 for x0, y0, x1, y1 in boxes if y1 >= die[3] - 1e-6)
    bucket_size = 50.0
    kinds = {}
    for name in spares:
        master = master_of(name)
        if master == tie_cell:
            continue
        kinds.setdefault(master, Buckets(bucket_size)).add(*centre(name), name)
    worst_offset = 0.0
    for group, values in groups.items():
        names = members.get(group, [])
        if not names:
            continue
        mean_x = sum(centre(name)[0] for name in names) / len(names)
        mean_y = sum(centre(name)[1] for name in names) / len(names)
        worst_offset = max(worst_offset, abs(mean_x - values["x"]) + abs(mean_y - values["y"]))
    for name in sorted(spares):
        cx, cy = centre(name)
        if inside(boxes, cx, cy) or cx > east_end:
            failures["distance"].append("%s lies in an SRAM keep-out or in the east end" % name)
    logic = 0
    kept_out = 0
    worst = collections.defaultdict(float)
    far = collections.Counter()
    for name, (master, x, y, orient) in components.items():
        kind = macros[master]["class"]
        if name.startswith(prefix) or kind == "BLOCK" or name.startswith("conb_fill_"):
            continue
        if re.search(r"__(decap|fill|tapvpwrvgnd)", master):
            continue
        cx, cy = centre(name)
        if inside(boxes, cx, cy) or cx > east_end:
            kept_out += 1
            continue
        logic += 1
        for spare_kind in standard:
            if spare_kind not in kinds:
                continue
            _, distance = kinds[spare_kind].nearest(cx, cy, reach)
            worst[spare_kind] = max(worst[spare_kind], distance)
            if distance > reach:
                far[spare_kind] += 1
    for spare_kind in standard:
        if spare_kind not in kinds:
            failures["distance"].append("no spare %s" % spare_kind)
        elif far[spare_kind] and spare_kind not in grid["cover_except"]:
            failures["distance"].insert(0,"%d logic cells have no %s within %.0f um (worst %.1f um)"
                                        % (far[spare_kind], spare_kind, reach, worst[spare_kind]))
    passes["distance"] = ("%d logic cells outside the keep-outs and the east end from %.1f um (%d inside), "
                          "each kind within %.0f um; worst %.1f um" % (
                              logic, east_end, kept_out, reach,
                              max(value for kind, value in worst.items() if kind not in grid["cover_except"])))
    passes["distance"] += "; %s"  % ", ".join("%s within %.1f um (%d cells further than %.0f)" % (
        kind.replace("sky130_fd_sc_hd__", ""), worst[kind], far[kind], reach) for kind in grid["cover_except"])
    passes["distance"] += "; groups' mean places within %.1f um of their points" % worst_offset

    # ---------------- capacity ----------------
    capacity = plan["capacity"]
    select = capacity["select_kind"]
    ports = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            if inst == "PIN":
                ports[pin] = net
    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and macros[master_of(inst)]["pins"].get(pin) == "OUTPUT":
                return inst, pin
        return None, None
    lines = []
    for edge in plan["port_edge"]:
        registers = []
        for port, net in sorted(ports.items()):
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in edge["ports"]):
                continue
            inst, pin = driver(net)
            if inst is None:
                continue     # an input port
            for _ in range(16):
                master = master_of(inst)
                if "CLK" in macros[master]["pins"]:
                    break
                if not re.search(r"__(clk)?(buf|inv|dlygate|clkdlybuf)\w*_\d+$", master):
                    inst = None
                    break
                inst, pin = driver(pin_net.get((inst, "A")))
                if inst is None:
                    break
            if inst is None or "CLK" not in macros[master_of(inst)]["pins"]:
                failures["capacity"].append("no register drives %s through buffers, inverters and delay cells" % port)
                continue
            if inst not in registers:
                registers.append(inst)
        candidates = {register: kinds[select].within(*centre(register), reach) if select in kinds else []
                      for register in registers}
        matched = matching(registers, candidates)
        mean_x = sum(centre(register)[0] for register in registers) / max(1, len(registers))
        mean_y = sum(centre(register)[1] for register in registers) / max(1, len(registers))
        inverters = kinds[capacity["select_inverter"]].within(mean_x, mean_y, reach) \
            if capacity["select_inverter"] in kinds else []
        buffers = kinds[capacity["select_buffer"]].within(mean_x, mean_y, reach) \
            if capacity["select_buffer"] in kinds else []
        lines.append("%s: %d output registers, %d matched to a %s within %.0f um, %d inverters, %d buffers" % (
            edge["name"], len(registers), matched, select, reach, len(inverters), len(buffers)))
        if not registers:
            failures["capacity"].append("%s: no output register found" % edge["name"])
        if matched < len(registers):
            failures["capacity"].append("%s: %d of %d output registers have a %s of their own within %.0f um"
                                        % (edge["name"], matched, len(registers), select, reach))
        if not inverters or not buffers:
            failures["capacity"].append("%s: no %s or no %s within %.0f um of the registers"
                                        % (edge["name"], capacity["select_inverter"], capacity["select_buffer"], reach))
    passes["capacity"] = "; ".join(lines)

    # ---------------- utilization ----------------
    area = 0.0
    for name, (master, x, y, orient) in components.items():
        if re.search(r"__(decap|fill)_", master):
            continue
        width, height = macros[master]["size"]
        area += width * height
    site_height = 2.72
    core = (max(row[0] + row[2] * row[3] for row in rows) - min(row[0] for row in rows)) * \
           (max(row[1] for row in rows) + site_height - min(row[1] for row in rows))
    utilization = 100.0 * area / core
    if not capacity["utilization_min"] <= utilization <= capacity["utilization_max"]:
        failures["utilization"].append("%.2f%% outside %.1f to %.1f%%" % (
            utilization, capacity["utilization_min"], capacity["utilization_max"]))
    passes["utilization"] = "%.2f%% of the core (%.0f um2 of cells, taps and SRAMs)" % (utilization, area)

    # ---------------- clear ----------------
    text = open(arguments.protected).read()
    spans = {}
    for row, values in re.findall(r"^(\d+) \{([^}]*)\}", text, re.M):
        numbers = [int(value) for value in values.split()]
        spans[int(row)] = [(numbers[i] / units, numbers[i + 1] / units) for i in range(0, len(numbers), 2)]
    if not spans:
        raise SystemExit("spare_check: %s holds no spans" % arguments.protected)
    for name in sorted(spares):
        master, x, y, orient = components[name]
        width = macros[master]["size"][0]
        for x0, x1 in spans.get(int(round(y * units)), ()):
            if x < x1 and x + width > x0:
                failures["clear"].append("%s lies under wiring that it must keep clear of (%.2f to %.2f um)"
                                         % (name, x0, x1))
                break
    passes["clear"] = "no spare or tie cell under the %d spans of kept wiring in %d rows" % (
        sum(len(value) for value in spans.values()), len(spans))

    # ---------------- report ----------------
    print("spare_check: counts by region and kind")
    all_kinds = sorted({kind for counts in kinds_of_region.values() for kind in counts})
    print("spare_check: %-10s %s" % ("region", " ".join("%7s" % kind.replace("sky130_fd_sc_hd__", "")[:7]
                                                         for kind in all_kinds)))
    for region in sorted(kinds_of_region):
        print("spare_check: %-10s %s" % (region, " ".join("%7d" % kinds_of_region[region][kind]
                                                            for kind in all_kinds)))
    status = 0
    for item in ("groups", "regions", "ties", "outputs", "prefix", "distance", "clear", "capacity", "utilization"):
        if failures[item]:
            status = 1
            print("spare_check: FAIL %s" % item)
            for line in failures[item][:20]:
                print("spare_check:   %s" % line)
            if len(failures[item]) > 20:
                print("spare_check:   and %d more" % (len(failures[item]) - 20))
        else:
            print("spare_check: PASS %s: %s" % (item, passes[item]))
    print("spare_check: %s" % ("FAIL" if status else "PASS"))
    return status


if __name__ == "__main__":
    sys.exit(main())
