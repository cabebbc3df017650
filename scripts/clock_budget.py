#!/usr/bin/env python3
# ------------------------------------------------------------------
# clock_budget.py: regional insertion estimated from a placed block
# ------------------------------------------------------------------

import argparse
import bisect
import re
import sys

from check_floorplan import read_def, read_lef_sizes, read_settings, core_box


# ------------------------------------------------------------------
# Liberty tables
# ------------------------------------------------------------------

class Liberty:
    def __init__(self, path):
        self.text = open(path).read()
        self.cells = {}

    def cell(self, name):
        if name not in self.cells:
            start = self.text.index('cell ("%s")' % name)
            depth = 0
            index = self.text.index("{", start)
            while True:
                if self.text[index] == "{":
                    depth += 1
                elif self.text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                index += 1
            self.cells[name] = self.text[start:index]
        return self.cells[name]

    def pin_cap(self, cell, pin):
        body = self.cell(cell)
        block = body[body.index('pin ("%s")' % pin):]
        return float(re.search(r"\bcapacitance\s*:\s*([0-9.]+)", block).group(1))

    # First arc of the cell whose related pin is the given one, looked
    # up at an input slew (ns) and a load (pF)
    def arc(self, cell, related, kind, slew, load):
        body = self.cell(cell)
        for timing in re.finditer(r'related_pin\s*:\s*"%s"\s*;' % related, body):
            match = re.search(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                              r'\s*values\s*\(([^;]*)\);', body[timing.end():], re.S)
            if match:
                return interpolate(match, slew, load)
        raise KeyError("%s %s %s" % (cell, related, kind))


def interpolate(match, slew, load):
    slews = [float(value) for value in match.group(1).split(",")]
    loads = [float(value) for value in match.group(2).split(",")]
    rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]

    def around(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    s0, s1 = around(slews, slew)
    l0, l1 = around(loads, load)
    fs = (slew - slews[s0]) / (slews[s1] - slews[s0])
    fl = (load - loads[l0]) / (loads[l1] - loads[l0])
    return (rows[s0][l0] * (1 - fs) * (1 - fl) + rows[s0][l1] * (1 - fs) * fl +
            rows[s1][l0] * fs * (1 - fl) + rows[s1][l1] * fs * fl)


# ------------------------------------------------------------------
# Clock sinks of the placed block
# ------------------------------------------------------------------

CLOCK_PINS = ("CLK", "GATE_N", "clk0", "clk1")
REPEATER = re.compile(r"__(clk)?(buf|inv)")


def region_sinks(layout, sizes):
    pin_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net

    def centre(name):
        component = layout.components[name]
        width, height = sizes[component["master"]]
        return component["x"] + width / 2.0, component["y"] + height / 2.0

    def trace(net, stops):
        sinks = []
        nets = [net]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in layout.nets.get(net, []):
                if inst == "PIN" or inst in stops:
                    continue
                master = layout.components[inst]["master"]
                if pin == "A" and REPEATER.search(master):
                    output = pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
                    if output:
                        nets.append(output)
                elif pin in CLOCK_PINS and not re.search(r"__s?dlclkp_", master):
                    sinks.append(centre(inst))
        return sinks

    gates = {"G%d" % number: "u_gate%d.u_icg" % number for number in range(1, 5)}
    regions = {region: trace(pin_net[(gate, "GCLK")], set()) for region, gate in gates.items()}
    regions["IF"] = trace(pin_net[("u_core_mux.u_mux", "X")], set(gates.values()))
    return regions


# ------------------------------------------------------------------
# Trunk stages
# ------------------------------------------------------------------

class Stages:
    def __init__(self, liberty, settings):
        self.lib = liberty
        self.settings = settings
        self.wire = float(settings["trunk_wire_cap"])
        self.gate = "sky130_fd_sc_hd__sdlclkp_4"
        self.gate_load = float(settings["gate_load"])
        mux = settings["clock_mux_master"]
        self.mux_load = float(settings["clock_mux_load"])
        self.slew = liberty.arc(mux, "A0", "rise_transition", 0.3, self.mux_load)

    # clkbuf_16 beside the mux, the wire, and the gate at the slew it gets
    def buffer(self, trunk):
        master = self.settings["clock_root_buffer"]
        load = trunk * self.wire + self.lib.pin_cap(self.gate, "CLK")
        delay = self.lib.arc(master, "A", "cell_rise", self.slew, load)
        slew = self.lib.arc(master, "A", "rise_transition", self.slew, load)
        return delay + self.lib.arc(self.gate, "CLK", "cell_rise", slew, self.gate_load), slew

    # clkinv_16 beside the mux, the wire, and the restoring inverter
    # beside the gate, which gives the gate a sharp edge
    def pair(self, trunk):
        driver = self.settings["trunk_pair_driver"]
        restore = self.settings["trunk_pair_restore"]
        load = trunk * self.wire + self.lib.pin_cap(restore, "A")
        delay = self.lib.arc(driver, "A", "cell_fall", self.slew, load)
        slew = self.lib.arc(driver, "A", "fall_transition", self.slew, load)
        gate_pin = self.lib.pin_cap(self.gate, "CLK") + 10.0 * self.wire
        delay += self.lib.arc(restore, "A", "cell_rise", slew, gate_pin)
        edge = self.lib.arc(restore, "A", "rise_transition", slew, gate_pin)
        return delay + self.lib.arc(self.gate, "CLK", "cell_rise", edge, self.gate_load), slew

    # Every region pays for the larger input of each pair's driver at
    # the mux, in the mux and in the slower edge at the next stage
    def mux_penalty(self, pairs):
        mux = self.settings["clock_mux_master"]
        buffer = self.settings["clock_root_buffer"]
        extra = pairs * (self.lib.pin_cap(self.settings["trunk_pair_driver"], "A") -
                         self.lib.pin_cap(buffer, "A"))
        penalty = 0.0
        for sign, load in ((1.0, self.mux_load + extra), (-1.0, self.mux_load)):
            slew = self.lib.arc(mux, "A0", "rise_transition", 0.3, load)
            penalty += sign * (self.lib.arc(mux, "A0", "cell_rise", 0.3, load) +
                               self.lib.arc(buffer, "A", "cell_rise", slew, self.gate_load))
        return penalty


# ------------------------------------------------------------------
# Estimate
# ------------------------------------------------------------------

def pairs_of(values):
    return {values[index]: float(values[index + 1]) for index in range(0, len(values), 2)}


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def main():
    parser = argparse.ArgumentParser(description="Estimate each clock region's insertion from a placed DEF.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--lib", required=True, help="slow Liberty of the cells")
    parser.add_argument("--stretch", type=float, default=1.0,
                        help="east-west stretch of the sinks about the mux, for a band not yet placed")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    if "region_budget" not in settings:
        sys.exit("clock_budget: %s sets no region_budget" % arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.def_file)
    stages = Stages(Liberty(arguments.lib), settings)

    reference = pairs_of(settings["reference_insertion"])
    reach = pairs_of(settings["reference_reach"])
    budget = pairs_of(settings["region_budget"])
    limit = pairs_of(settings["region_limit"])
    cost = float(settings["path_cost"])
    paired = settings["trunk_pair_regions"]
    penalty = stages.mux_penalty(len(paired))

    # The clk_core mux stands in the core beside its pin
    core = core_box(layout)
    pin = layout.pins["clk_core"]
    mux_x = min(max(pin["x"], core[0]), core[2])
    mux_y = min(max(pin["y"], core[1]), core[3])

    rows = []
    failures = []
    longest = None
    for region, sinks in sorted(region_sinks(layout, sizes).items()):
        # The interface region is held in its box at the west end
        if region != "IF":
            sinks = [(mux_x + (x - mux_x) * arguments.stretch, y) for x, y in sinks]
        centre_x = sum(x for x, y in sinks) / len(sinks)
        centre_y = sum(y for x, y in sinks) / len(sinks)
        far = percentile([abs(x - mux_x) + abs(y - mux_y) for x, y in sinks], 0.95)
        plain = reference[region] + cost * (far - reach[region])
        trunk = gain = 0.0
        if region != "IF":
            gate_x = min(centre_x, mux_x + float(settings["trunk_reach"]))
            trunk = abs(gate_x - mux_x) + abs(centre_y - mux_y)
            if region in paired:
                pair_x = min(centre_x, mux_x + float(settings["trunk_pair_reach"]))
                pair_trunk = abs(pair_x - mux_x) + abs(centre_y - mux_y)
                before, _ = stages.buffer(trunk)
                after, slew = stages.pair(pair_trunk)
                gain = before + cost * (pair_trunk - trunk) - after
                if slew > 0.9 * 0.75:
                    failures.append("%s: the pair's trunk of %.0f um reaches the gate at %.3f ns of slew"
                                    % (region, pair_trunk, slew))
                trunk = pair_trunk
                if longest is None or trunk > longest[1]:
                    longest = (region, trunk, gain)
        estimate = plain - gain + penalty
        rows.append((region, len(sinks), centre_x, trunk, far, far - reach[region], plain, gain, estimate,
                     budget[region], limit[region]))
        if estimate > limit[region]:
            failures.append("%s: %.3f ns estimated against a limit of %.2f ns" % (region, estimate, limit[region]))

    print("clock budget of %s (band stretched %.3f), ss_100C_1v60, ns" % (arguments.def_file, arguments.stretch))
    print("  region  sinks  centroid x  trunk um  far um  moved um  plain  measure  estimate  budget  limit")
    for row in rows:
        print("  %-6s %6d %11.0f %9.0f %7.0f %9.0f %6.3f %8.3f %9.3f %7.2f %6.2f" % row)
    print("  the pair drivers at the mux add %.3f ns to every region" % penalty)
    if longest:
        print("  longest paired trunk: %s, %.0f um, %.3f ns won back by the pair" % longest)
        if longest[2] - penalty < 0.1:
            failures.append("the pair wins back %.3f ns on the longest trunk, less than 0.1 ns" % (longest[2] - penalty))
    for failure in failures:
        print("clock budget: FAIL %s" % failure)
    print("clock budget: %s" % ("pass" if not failures else "%d failed" % len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
