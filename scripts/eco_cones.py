#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cones.py: a functional patch from the fan-in cones of changed
# registers
# ------------------------------------------------------------------
#
# Reads two gate-level netlists of the same block, synthesized with the
# same settings: the one that the routed database was built from (old)
# and the one of the changed RTL (new). For each changed register it
# takes the combinational fan-in cone of its D pin from the new netlist
# and writes it as a patch for the routed database: the cone's cells,
# and for each of their inputs where it connects in the database.
#
# A cone ends at
#   - an output of a register: the register's Q net in the database
#     (also where the netlist names that net after an output port:
#     layout may have buffered the port away from the register, and the
#     port's net, its wiring and the port's load stay as released),
#     or, where the old netlist fed that output straight into the
#     changed register's D pin, the net at that D pin in the database
#     (which keeps the buffers that layout put on the path);
#   - the D net of an unchanged register: the net at that register's
#     D pin in the database;
#   - the input of an inverter whose output is such a D net: a new
#     inverter driven from that net;
#   - an input port: the port's net.
# A cone cell whose output also feeds logic outside the cones stops
# the script, since the patch would copy logic that the database
# already has.
#
# Registers pair by name with the bit-blasted suffix of the register
# cell ($_DFF_PP0_, $_DFFE_PP0P_, ...) taken off, since synthesis names
# a register by its kind.
#
# The patch is a Tcl file of three lists that eco/west/west.tcl reads:
#   eco_cells     {name master {pin ref ...}} ...
#   eco_registers {database-name new-D-ref} ...
#   eco_summary   text lines
# where a ref is one of
#   new NAME            a net that the patch creates
#   d INSTANCE          the net at INSTANCE/D in the database
#   q INSTANCE          the net at INSTANCE/Q in the database
#   port NAME           the net of port NAME (input or output)

import argparse
import re
import sys

REGISTER_PINS = {"CLK", "CLK_N", "GATE", "GATE_N"}
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def base_name(name):
    return SUFFIX.sub("", name)


def escape(name):
    return name.replace("\\", "")


def tcl_word(text):
    return "{" + text + "}"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

class Netlist:
    """Cells, their pins and nets, and the ports of one flat netlist."""

    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for statement in text.split(";"):
            statement = statement.strip()
            words = statement.split()
            if not words:
                continue
            if words[0] in ("input", "output"):
                for name in self.declared(statement[len(words[0]):]):
                    (self.inputs if words[0] == "input" else self.outputs).add(name)
                continue
            match = re.match(r"(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            master, name, body = match.groups()
            name = escape(name)
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)", body):
                pins[pin] = escape(net.strip()).replace(" ", "")
            self.cells[name] = (master, pins)

    @staticmethod
    def declared(text):
        text = text.strip()
        match = re.match(r"(?:wire\s+)?\[(\d+):(\d+)\]\s*(.*)", text)
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    yield "%s[%d]" % (escape(name.strip()), bit)
        else:
            for name in text.split(","):
                yield escape(name.strip())

    def connect(self, liberty_outputs):
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if pin in liberty_outputs.get(master, ()):
                    if net in self.drivers:
                        sys.exit("eco_cones: net %s has two drivers" % net)
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_register(self, name):
        return bool(REGISTER_PINS & set(self.cells[name][1]))

    def registers(self):
        return {base_name(name): name for name in self.cells if self.is_register(name)}


def liberty_outputs(paths):
    """Output pins of every cell of the Liberty files."""
    outputs = {}
    for path in paths:
        cell = pin = None
        for line in open(path):
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output\"?\s*;", line):
                outputs[cell].add(pin)
    return outputs


# ------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="netlist that the database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (for output pins)")
    parser.add_argument("--register", action="append", required=True,
                        help="changed register by its name without the suffix; * is a wildcard")
    parser.add_argument("--prefix", default="west_eco_", help="prefix of the new cells and nets")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    outputs = liberty_outputs(arguments.lib)
    old = Netlist(arguments.old)
    new = Netlist(arguments.new)
    old.connect(outputs)
    new.connect(outputs)
    old_registers = old.registers()
    new_registers = new.registers()

    patterns = [re.compile("^" + re.escape(p).replace(r"\*", ".*") + "$") for p in arguments.register]
    changed = sorted(name for name in new_registers if any(p.match(name) for p in patterns))
    unmatched = [p for p, text in zip(patterns, arguments.register) if not any(p.match(n) for n in changed)]
    if unmatched:
        sys.exit("eco_cones: no register matches %s" % ", ".join(arguments.register))
    for name in changed:
        if name not in old_registers:
            sys.exit("eco_cones: register %s is not in the old netlist" % name)

    # D nets of the unchanged registers in the new netlist, by net
    unchanged_d = {}
    for name, cell in new_registers.items():
        if name in changed or name not in old_registers:
            continue
        d = new.cells[cell][1].get("D")
        if d is not None:
            unchanged_d.setdefault(d, name)

    cells = {}       # new netlist cell -> patch cell name
    nets = {}        # new netlist net -> ref
    patch_cells = []
    inverters = {}   # boundary register -> ref of its new inverter
    summary = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s%s%d" % (arguments.prefix, kind, counter[0])

    def register_of_output(net):
        driver = new.drivers.get(net)
        if driver and new.is_register(driver[0]) and driver[1] in ("Q", "Q_N"):
            return base_name(driver[0]), driver[1]
        return None

    def ref(net, changed_register):
        """Where a net of the new netlist connects in the database."""
        if net in nets:
            return nets[net]
        source = register_of_output(net)
        if source:
            name, pin = source
            if pin != "Q":
                sys.exit("eco_cones: %s reaches %s/%s, an inverted output" % (changed_register, name, pin))
            # The old netlist fed this output straight into the changed
            # register: take the net at its D pin in the database
            old_d = old.cells[old_registers[changed_register]][1].get("D")
            old_driver = old.drivers.get(old_d)
            if old_driver and base_name(old_driver[0]) == name and old_driver[1] == "Q":
                return ("d", old_registers[changed_register])
            if name not in old_registers:
                sys.exit("eco_cones: register %s is not in the old netlist" % name)
            result = ("q", old_registers[name])
            nets[net] = result
            return result
        if net in unchanged_d:
            result = ("d", old_registers[unchanged_d[net]])
            nets[net] = result
            return result
        driver = new.drivers.get(net)
        if driver:
            master, pins = new.cells[driver[0]]
            # The complement of an unchanged register's D net
            if re.search(r"__(inv|clkinv)_\d+$", master) and pins.get("A") in unchanged_d:
                pass
            else:
                for other, pin in new.loads.get(net, []):
                    other_master, other_pins = new.cells[other]
                    if re.search(r"__(inv|clkinv)_\d+$", other_master) and other_pins.get("Y") in unchanged_d:
                        boundary = unchanged_d[other_pins["Y"]]
                        if boundary not in inverters:
                            name = new_name("inv")
                            output = ("new", name + "_y")
                            patch_cells.append((name, other_master,
                                                [("A", ("d", old_registers[boundary])), ("Y", output)]))
                            inverters[boundary] = output
                            summary.append("%s %s: the complement of the D net of %s" % (
                                name, other_master, old_registers[boundary]))
                        nets[net] = inverters[boundary]
                        return nets[net]
            if driver[0] not in cells:
                copy(driver[0], changed_register)
            return nets[net]
        if net in new.inputs:
            nets[net] = ("port", net)
            return nets[net]
        sys.exit("eco_cones: net %s in the cone of %s has no driver" % (net, changed_register))

    def copy(cell, changed_register):
        master, pins = new.cells[cell]
        if new.is_register(cell):
            sys.exit("eco_cones: cell %s is a register" % cell)
        name = new_name("g")
        cells[cell] = name
        out_pins = outputs.get(master, set())
        for pin, net in pins.items():
            if pin in out_pins:
                nets[net] = ("new", name + "_" + pin.lower())
        connections = []
        for pin, net in sorted(pins.items()):
            if pin in out_pins:
                connections.append((pin, nets[net]))
            else:
                connections.append((pin, ref(net, changed_register)))
        patch_cells.append((name, master, connections))
        summary.append("%s %s: from %s in the cone of %s" % (name, master, cell, changed_register))

    registers = []
    for name in changed:
        d = new.cells[new_registers[name]][1]["D"]
        registers.append((old_registers[name], ref(d, name)))

    # A copied cell whose output also feeds logic outside the cones is
    # logic that the database already has: the patch would duplicate it
    changed_cells = {new_registers[name] for name in changed}
    for cell in cells:
        master, pins = new.cells[cell]
        for pin, net in pins.items():
            if pin not in outputs.get(master, set()):
                continue
            for other, other_pin in new.loads.get(net, []):
                if other in cells or (other in changed_cells and other_pin == "D"):
                    continue
                sys.exit("eco_cones: %s (%s) in the cones also feeds %s/%s outside them" % (
                    cell, master, other, other_pin))

    with open(arguments.output, "w") as out:
        out.write("# Generated by scripts/eco_cones.py from %s (new) and %s (old).\n" %
                  (arguments.new, arguments.old))
        out.write("# Do not edit: the ECO stage writes it again when either changes.\n")
        out.write("set eco_cells {\n")
        for name, master, connections in patch_cells:
            pins = " ".join("%s {%s %s}" % (pin, kind, tcl_word(target)) for pin, (kind, target) in connections)
            out.write("    {%s %s {%s}}\n" % (name, master, pins))
        out.write("}\n")
        out.write("set eco_registers {\n")
        for register, (kind, target) in registers:
            out.write("    {%s {%s %s}}\n" % (tcl_word(register), kind, tcl_word(target)))
        out.write("}\n")
        out.write("set eco_summary {\n")
        for line in summary:
            out.write("    %s\n" % tcl_word(line))
        out.write("}\n")
    masters = {}
    for _, master, _ in patch_cells:
        masters[master] = masters.get(master, 0) + 1
    print("eco_cones: %d registers changed, %d cells in their cones (%s)" % (
        len(registers), len(patch_cells), ", ".join("%d %s" % (n, m) for m, n in sorted(masters.items()))))


if __name__ == "__main__":
    main()
