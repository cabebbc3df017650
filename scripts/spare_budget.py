#!/usr/bin/env python3
"""Detour budget of a spare cell, from the cells' Liberty tables.

A metal-only change puts a spare cell into a net: the net's driver gets
the wire to the spare and the spare's input, and the spare drives the
wire back to the load. With the spare at most D um (Manhattan) from the
load, the path gains

  * the driver's extra delay for D um of wire and the spare's input pin,
  * the spare's own stage, from the driver's slew, into D um of wire and
    the load's pin,
  * the two wires' own delay (Elmore, half the wire's capacitance).

The table gives each kind's own stage (driven by the driver's slew
into the load's pin alone, what the change costs in any layer) and its
detour: what the path gains at each distance less that own stage.

Delays and slews are read from each cell's NLDM tables by bilinear
interpolation over (input slew, load), the worst arc and edge of the
cell. The wire's capacitance and resistance per um are the routing
layers' of the flow's RC settings, given on the command line.

For hold, the minimum delay of a delay cell and of a buffer is given at
the fast corner, into the same wire.

The result is printed as a table, and with --rst written as a generated
include of the specification.
"""

import argparse
import re
import sys


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def read_cells(path, wanted):
    """Pin capacitances and output timing tables of the wanted cells."""
    text = open(path).read()
    cells = {}
    for name in wanted:
        start = text.find('cell ("%s")' % name)
        if start < 0:
            raise SystemExit("spare_budget: %s is not in %s" % (name, path))
        body = group_body(text, text.index("{", start))
        cells[name] = read_cell(body)
    return cells


def group_body(text, brace):
    """Text inside the braces that open at index brace."""
    depth = 0
    for index in range(brace, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:index]
    raise SystemExit("spare_budget: unbalanced braces in the Liberty file")


def subgroups(body, keyword):
    """(argument, body) of each group of the keyword at this level."""
    found = []
    pattern = re.compile(r"\b%s\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{" % keyword)
    index = 0
    while True:
        match = pattern.search(body, index)
        if not match:
            return found
        inner = group_body(body, match.end() - 1)
        # only groups at this level: skip any that lie inside an earlier one
        found.append((match.group(1), inner))
        index = match.end() - 1 + len(inner) + 2


def read_cell(body):
    cell = {"inputs": {}, "arcs": []}
    for pin, pin_body in subgroups(body, "pin"):
        direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
        if not direction:
            continue
        if direction.group(1) == "input":
            capacitance = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", pin_body)
            cell["inputs"][pin] = float(capacitance.group(1))
        elif direction.group(1) == "output":
            for _, timing in subgroups(pin_body, "timing"):
                related = re.search(r"related_pin\s*:\s*\"(\w+)\"", timing)
                kind = re.search(r"timing_type\s*:\s*\"?(\w+)", timing)
                arc = {"pin": pin, "related": related.group(1) if related else "",
                       "type": kind.group(1) if kind else "combinational"}
                for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    groups = subgroups(timing, table)
                    if groups:
                        arc[table] = read_table(groups[0][1])
                cell["arcs"].append(arc)
    return cell


def read_table(body):
    index_1 = numbers(re.search(r"index_1\s*\(\s*\"([^\"]*)\"", body).group(1))
    index_2 = numbers(re.search(r"index_2\s*\(\s*\"([^\"]*)\"", body).group(1))
    rows = re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1)
    values = numbers(rows)
    if len(values) != len(index_1) * len(index_2):
        raise SystemExit("spare_budget: a table has %d values for %d x %d indices"
                         % (len(values), len(index_1), len(index_2)))
    grid = [values[row * len(index_2):(row + 1) * len(index_2)] for row in range(len(index_1))]
    return index_1, index_2, grid


def interpolate(table, slew, load):
    index_1, index_2, grid = table

    def bracket(axis, value):
        for low in range(len(axis) - 2):
            if value <= axis[low + 1]:
                return low
        return len(axis) - 2

    i = bracket(index_1, slew)
    j = bracket(index_2, load)
    x0, x1 = index_1[i], index_1[i + 1]
    y0, y1 = index_2[j], index_2[j + 1]
    tx = (slew - x0) / (x1 - x0)
    ty = (load - y0) / (y1 - y0)
    v00, v01 = grid[i][j], grid[i][j + 1]
    v10, v11 = grid[i + 1][j], grid[i + 1][j + 1]
    return (v00 * (1 - tx) * (1 - ty) + v01 * (1 - tx) * ty + v10 * tx * (1 - ty) + v11 * tx * ty)


def stage(cell, slew, load, worst=max):
    """Delay and output slew of the cell's combinational arcs, worst by
    the given function (max for setup, min for hold)."""
    delays = []
    slews = []
    for arc in cell["arcs"]:
        if arc["type"] not in ("combinational", "combinational_rise", "combinational_fall"):
            continue
        for delay_table, slew_table in (("cell_rise", "rise_transition"), ("cell_fall", "fall_transition")):
            if delay_table in arc:
                delays.append(interpolate(arc[delay_table], slew, load))
                slews.append(interpolate(arc[slew_table], slew, load))
    if not delays:
        raise SystemExit("spare_budget: a cell has no combinational arc")
    return worst(delays), worst(slews)


def input_cap(cell):
    return max(cell["inputs"].values())


# ------------------------------------------------------------------
# Budget
# ------------------------------------------------------------------

def added(driver, spare, arguments, distance, base_delay):
    """What the spare at this distance from the load adds to the path:
    the driver's extra delay, the spare's stage and both wires."""
    wire_c = distance * arguments.wire_c
    wire_r = distance * arguments.wire_r
    extra = wire_c + input_cap(spare)
    driver_delay, driver_slew = stage(driver, arguments.slew, arguments.driver_load + extra)
    spare_delay, _ = stage(spare, driver_slew, wire_c + arguments.load_pin)
    wires = wire_r * (wire_c / 2 + input_cap(spare)) + wire_r * (wire_c / 2 + arguments.load_pin)
    return (driver_delay - base_delay) + spare_delay + wires


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--slow", required=True, help="Liberty file of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty file of the fast corner")
    parser.add_argument("--wire-c", type=float, required=True, help="wire capacitance, slow corner, pF/um")
    parser.add_argument("--wire-r", type=float, required=True, help="wire resistance, slow corner, kohm/um")
    parser.add_argument("--wire-c-fast", type=float, required=True, help="wire capacitance, fast corner, pF/um")
    parser.add_argument("--driver", default="sky130_fd_sc_hd__nand2_1", help="driver of the changed net")
    parser.add_argument("--driver-load", type=float, default=0.010, help="driver's load before the change, pF")
    parser.add_argument("--slew", type=float, default=0.30, help="slew into the driver, ns")
    parser.add_argument("--load-pin", type=float, default=0.0025, help="capacitance of the load's pin, pF")
    parser.add_argument("--distance", type=float, action="append", required=True,
                        help="spare to load distance, um (repeat)")
    parser.add_argument("--spare", action="append", required=True, help="spare kind (repeat)")
    parser.add_argument("--hold", action="append", default=[], help="cell for the hold table (repeat)")
    parser.add_argument("--budget", type=float, required=True, help="detour budget at the slow corner, ns")
    parser.add_argument("--rst", help="write the tables as a generated reStructuredText include")
    arguments = parser.parse_args()

    names = sorted(set(arguments.spare) | {arguments.driver})
    slow = read_cells(arguments.slow, names)
    fast = read_cells(arguments.fast, sorted(set(arguments.hold)))

    driver = slow[arguments.driver]
    base_delay, _ = stage(driver, arguments.slew, arguments.driver_load)

    lines = []
    rows = []
    for spare_name in arguments.spare:
        spare = slow[spare_name]
        _, driver_slew = stage(driver, arguments.slew, arguments.driver_load + input_cap(spare))
        own, _ = stage(spare, driver_slew, arguments.load_pin)
        row = [spare_name.replace("sky130_fd_sc_hd__", ""), own]
        for distance in arguments.distance:
            detour = added(driver, spare, arguments, distance, base_delay) - own
            row.append(detour)
        rows.append(row)

    # The largest distance at which every kind stays within the budget
    reach = None
    for column, distance in enumerate(arguments.distance):
        if all(row[column + 2] <= arguments.budget for row in rows):
            reach = distance

    header = ["spare", "own stage"] + ["%g um" % distance for distance in arguments.distance]
    lines.append("own stage and detour at the slow corner, ns (driver %s with %.1f fF before, slew %.2f ns; load pin %.1f fF; "
                 "wire %.3f fF/um, %.2f ohm/um)" % (
                     arguments.driver.replace("sky130_fd_sc_hd__", ""), arguments.driver_load * 1000,
                     arguments.slew, arguments.load_pin * 1000, arguments.wire_c * 1000, arguments.wire_r * 1000))
    lines.append("  ".join("%-14s" % cell for cell in header))
    for row in rows:
        lines.append("  ".join(["%-14s" % row[0]] + ["%-14.3f" % value for value in row[1:]]))
    lines.append("largest distance within the budget of %.2f ns: %s" % (
        arguments.budget, "%g um" % reach if reach is not None else "none"))

    hold_rows = []
    for hold_name in arguments.hold:
        cell = fast[hold_name]
        row = [hold_name.replace("sky130_fd_sc_hd__", "")]
        for distance in arguments.distance:
            delay, _ = stage(cell, 0.05, distance * arguments.wire_c_fast + arguments.load_pin, worst=min)
            row.append(delay)
        hold_rows.append(row)
    if hold_rows:
        lines.append("least delay at the fast corner, ns (slew 0.05 ns, into the wire and the load pin)")
        for row in hold_rows:
            lines.append("  ".join(["%-14s" % row[0]] + ["%-14.3f" % value for value in row[1:]]))

    print("\n".join(lines))

    if arguments.rst:
        with open(arguments.rst, "w") as output:
            output.write(".. Generated by scripts/spare_budget.py (make spare-budget); do not edit.\n\n")
            output.write(".. table:: A spare's own stage and its detour at the slow corner, ns, by its distance"
                         " from the load\n\n")
            write_table(output, header, rows)
            output.write("\nThe driver is %s with %.1f fF of load before the change and a %.2f ns slew into it;"
                         " the load's pin is %.1f fF; the wire %.3f fF/um and %.2f ohm/um.\n"
                         % (arguments.driver.replace("sky130_fd_sc_hd__", ""), arguments.driver_load * 1000,
                            arguments.slew, arguments.load_pin * 1000, arguments.wire_c * 1000,
                            arguments.wire_r * 1000))
            output.write("Largest distance at which every kind stays within %.2f ns: %s.\n\n" % (
                arguments.budget, "%g um" % reach if reach is not None else "none"))
            if hold_rows:
                output.write(".. table:: Least delay at the fast corner, ns, by the distance of the load\n\n")
                write_table(output, ["cell"] + header[2:], hold_rows)
    return 0 if reach is not None else 1


def write_table(output, header, rows):
    cells = [header] + [[row[0]] + ["%.3f" % value for value in row[1:]] for row in rows]
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths) + "\n"
    output.write(rule)
    output.write("   " + " ".join(text.ljust(width) for text, width in zip(cells[0], widths)).rstrip() + "\n")
    output.write(rule)
    for line in cells[1:]:
        output.write("   " + " ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() + "\n")
    output.write(rule)


if __name__ == "__main__":
    sys.exit(main())
