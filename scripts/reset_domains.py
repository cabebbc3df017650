#!/usr/bin/env python3
# ------------------------------------------------------------------
# reset_domains.py: core reset clears against flops outside it
# ------------------------------------------------------------------

import argparse
import collections
import fnmatch
import re
import sys
import tomllib


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
PIN_NAME = re.compile(r'[A-Za-z_]\w*')


def pins_in(expression):
    return set(PIN_NAME.findall(expression or ""))


class Function:
    """A Liberty function, evaluated on a dict of pin values."""

    SYMBOLS = re.compile(r"[A-Za-z_]\w*|[01]|[!&*|+^()']")

    def __init__(self, text):
        self.tokens = self.SYMBOLS.findall(text)
        self.position = 0
        self.tree = self.either()
        if self.position != len(self.tokens):
            raise CheckError(f"Liberty function '{text}' not read")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        self.position += 1
        return self.tokens[self.position - 1]

    def either(self):
        terms = [self.exclusive()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.exclusive())
        return ("or", terms) if len(terms) > 1 else terms[0]

    def exclusive(self):
        terms = [self.both()]
        while self.peek() == "^":
            self.take()
            terms.append(self.both())
        return ("xor", terms) if len(terms) > 1 else terms[0]

    def both(self):
        terms = [self.unary()]
        while self.peek() is not None and self.peek() not in ("|", "+", "^", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.unary())
        return ("and", terms) if len(terms) > 1 else terms[0]

    def unary(self):
        token = self.take() if self.peek() is not None else None
        if token == "!":
            node = ("not", [self.unary()])
        elif token == "(":
            node = self.either()
            if self.take() != ")":
                raise CheckError("Liberty function: ')' missing")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise CheckError(f"Liberty function: '{token}' not read")
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def value(self, pins, node=None):
        kind, argument = node or self.tree
        if kind == "pin":
            return pins[argument]
        if kind == "const":
            return argument
        values = [self.value(pins, term) for term in argument]
        if kind == "not":
            return 1 - values[0]
        if kind == "and":
            return int(all(values))
        if kind == "or":
            return int(any(values))
        return sum(values) % 2


def read_liberty(paths):
    """Pins, directions and the kind of every cell of the libraries."""
    cells = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        stack = []
        cell = None
        for line in text.splitlines():
            line = re.sub(r'/\*.*?\*/', '', line)
            opened = GROUP.match(line)
            if opened:
                kind, argument = opened.group(1), opened.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "ff": None, "latch": False, "gate": False,
                            "functions": {}, "scan": set(), "gate_enable": set()}
                    cells[argument] = cell
                elif kind in ("ff", "ff_bank") and cell is not None and len(stack) == 3:
                    cell["ff"] = {}
                elif kind in ("latch", "latch_bank") and cell is not None and len(stack) == 3:
                    cell["latch"] = True
                line = line[opened.end():]
            pair = ATTRIBUTE.match(line)
            if pair and cell is not None and len(stack) >= 2:
                name, value = pair.group(1), pair.group(2).strip()
                place = [kind for kind, _ in stack[2:]]
                owner = stack[-1][1]
                if place == [] and name == "clock_gating_integrated_cell":
                    cell["gate"] = True
                elif place in (["pin"], ["bus"], ["bus", "pin"]) and name == "direction":
                    if place == ["bus", "pin"]:
                        owner = stack[-2][1]
                    cell["pins"][owner] = value
                elif place == ["pin"] and name == "function":
                    cell["functions"][owner] = value
                elif place == ["pin"] and name == "clock_gate_enable_pin" and value == "true":
                    cell["gate_enable"].add(owner)
                elif place == ["ff"] and cell["ff"] is not None:
                    cell["ff"][name] = value
                elif place == ["test_cell", "pin"] and name == "signal_type" \
                        and value in ("test_scan_in", "test_scan_enable", "test_scan_enable_inverted"):
                    cell["scan"].add(owner)
            for _ in range(line.count("}")):
                if stack:
                    kind, _ = stack.pop()
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    if not cells:
        raise CheckError("no cells in the Liberty files")

    # Kinds and pin roles
    for name, cell in cells.items():
        inputs = {pin for pin, direction in cell["pins"].items() if direction == "input"}
        outputs = {pin for pin, direction in cell["pins"].items() if direction == "output"}
        cell["inputs"], cell["outputs"] = inputs, outputs
        cell["clears"] = set()
        if cell["gate"]:
            cell["kind"] = "gate"
        elif cell["ff"] is not None:
            cell["kind"] = "flop"
            ff = cell["ff"]
            cell["clears"] = (pins_in(ff.get("clear")) | pins_in(ff.get("preset"))) & inputs
            clocks = pins_in(ff.get("clocked_on")) & inputs
            cell["data"] = inputs - clocks - cell["clears"] - cell["scan"]
        elif cell["latch"]:
            cell["kind"] = "latch"
        elif outputs and all(pin in cell["functions"] for pin in outputs):
            cell["kind"] = "logic"
        elif outputs:
            cell["kind"] = "macro"
        else:
            cell["kind"] = "none"

        if cell["kind"] == "logic":
            cell["functions"] = {pin: Function(text) for pin, text in cell["functions"].items()
                                 if pin in outputs}
    return cells


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


def constant_bits(literal):
    width, value = literal.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    if "x" in digits or "z" in digits:
        return ["const:x"] * int(width)
    number = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    return [f"const:{(number >> index) & 1}" for index in reversed(range(int(width)))]


class Netlist:

    def __init__(self, path):
        try:
            text = open(path).read()
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        self.tokens = list(tokens_of(text))
        self.position = 0
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.parse()

    def next(self):
        if self.position >= len(self.tokens):
            raise CheckError("netlist ends inside a statement")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise CheckError(f"netlist: '{wanted}' expected, '{token}' found")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse(self):
        modules = self.tokens.count("module")
        if modules != 1:
            raise CheckError(f"netlist holds {modules} modules, a flat netlist of one is read")
        while self.next() != "module":
            pass
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            token = self.next()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                target = self.expression()
                self.expect("=")
                value = self.expression()
                self.expect(";")
                if len(target) != len(value):
                    raise CheckError(f"netlist: assign of {len(value)} bits to {len(target)}")
                self.aliases.extend(zip(target, value))
            elif re.match(r"[A-Za-z_]", token):
                self.instance(token)
            else:
                raise CheckError(f"netlist: statement starting with '{token}' not read")

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            self.expect(":")
            low = int(self.next())
            self.expect("]")
            bits = (high, low)
        while True:
            name = self.next()
            self.ranges[name] = bits
            if kind in ("input", "output", "inout"):
                self.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise CheckError(f"netlist: declaration of {name} not read")

    def bits_of(self, name, high=None, low=None):
        if name not in self.ranges:
            raise CheckError(f"netlist: net {name} is not declared")
        span = self.ranges[name]
        if span is None:
            if high is not None:
                raise CheckError(f"netlist: bit select of scalar {name}")
            return [name]
        if high is None:
            high, low = span
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"netlist: '{token}' in a concatenation")
        if "'" in token:
            return constant_bits(token)
        if token in ("(", ")", ",", ";", ".", "=", "[", "]", "}"):
            raise CheckError(f"netlist: '{token}' where a net was expected")
        if self.peek() == "[":
            self.next()
            high = int(self.next())
            low = high
            if self.peek() == ":":
                self.next()
                low = int(self.next())
            self.expect("]")
            return self.bits_of(token, high, low)
        return self.bits_of(token)

    def instance(self, cell):
        name = self.next()
        self.expect("(")
        pins = {}
        while True:
            token = self.next()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise CheckError(f"netlist: instance {name} connects by order")
            pin = self.next()
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression()
            self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


# ------------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------------

class Design:

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in cells})
        if unknown:
            raise CheckError(f"cells not in the Liberty files: {', '.join(unknown[:8])}")

        # Aliases from assigns share one net
        self.root = {}
        for target, value in netlist.aliases:
            target, value = self.find(target), self.find(value)
            if target != value:
                self.root[target] = value

        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, kind in netlist.ports.items():
            for bit in netlist.bits_of(name):
                if kind == "input":
                    self.drive(bit, ("port", name))
                elif kind == "output":
                    self.loads[self.find(bit)].append(("port", name))
        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells[cell_name]
            for pin, bits in pins.items():
                direction = cell["pins"].get(pin)
                if direction is None and bits:
                    pin_base = re.sub(r"\[\d+\]$", "", pin)
                    direction = cell["pins"].get(pin_base)
                if direction is None:
                    raise CheckError(f"{cell_name} has no pin {pin} (instance {name})")
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        self.drive(net, (name, pin))
                    elif direction == "input":
                        self.loads[net].append((name, pin))

    def find(self, net):
        while net in self.root:
            net = self.root[net]
        return net

    def drive(self, net, pin):
        net = self.find(net)
        if net in self.driver and not net.startswith("const:"):
            raise CheckError(f"net {net} has two drivers")
        self.driver[net] = pin

    def net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin, [])
        return self.find(bits[0]) if len(bits) == 1 else None

    def constant(self, net):
        if net.startswith("const:"):
            return True
        driver = self.driver.get(net)
        return driver is not None and driver[0] != "port" and self.kind(driver[0]) == "logic" \
            and not self.cell(driver[0])["inputs"]

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]]["kind"]

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def flops(self):
        return [name for name in self.netlist.instances if self.kind(name) == "flop"]


def register(instance):
    """Register name of a flop instance, without bit and cell suffixes."""
    name = instance.split("$")[0]
    return re.sub(r"(\[\d+\])+$", "", name)


# ------------------------------------------------------------------
# Core reset net
# ------------------------------------------------------------------

def evaluate(design, instance, known):
    """Output pins of a logic cell in terms of its inputs, with the
    known nets held: each is a constant, the value of one input, or None."""
    cell = design.cell(instance)
    pins = design.netlist.instances[instance][1]
    fixed, free = {}, collections.defaultdict(list)
    for pin in sorted(cell["inputs"]):
        bits = pins.get(pin)
        net = design.find(bits[0]) if bits and len(bits) == 1 else None
        if net in known:
            fixed[pin] = known[net]
        else:
            free[net or f"{instance}/{pin}"].append(pin)
    free = list(free.items())
    results = {}
    for output, function in cell["functions"].items():
        table = []
        for number in range(1 << len(free)):
            values = dict(fixed)
            for index, (_, tied) in enumerate(free):
                for pin in tied:
                    values[pin] = (number >> index) & 1
            table.append(function.value(values))
        if len(set(table)) == 1:
            results[output] = ("const", table[0])
            continue
        results[output] = None
        for index, (net, _) in enumerate(free):
            same = all(table[number] == (number >> index) & 1 for number in range(len(table)))
            inverse = all(table[number] != (number >> index) & 1 for number in range(len(table)))
            if same or inverse:
                results[output] = (net, same)
    return results


def functional_constants(design, scan_port):
    """Nets held constant in functional mode, scan mode low."""
    if scan_port not in design.netlist.ports:
        raise CheckError(f"no port {scan_port}")
    known = {"const:0": 0, "const:1": 1, design.find(scan_port): 0}
    queue = collections.deque(known)
    for name in design.netlist.instances:
        cell = design.cell(name)
        if cell["kind"] == "logic" and not cell["inputs"]:
            for pin, function in cell["functions"].items():
                net = design.net(name, pin)
                if net:
                    known[net] = function.value({})
                    queue.append(net)
    while queue:
        net = queue.popleft()
        for instance, _ in design.loads.get(net, []):
            if instance == "port" or design.kind(instance) != "logic":
                continue
            for pin, result in evaluate(design, instance, known).items():
                target = design.net(instance, pin)
                if result and result[0] == "const" and target and target not in known:
                    known[target] = result[1]
                    queue.append(target)
    return known


def followers(design, nets, known):
    """The given nets and every net that a cell passes one of them on to,
    as it is or inverted, in functional mode (buffers, inverters, delay
    cells, a mux held by scan mode)."""
    reached = set(nets)
    queue = collections.deque(reached)
    while queue:
        net = queue.popleft()
        for instance, _ in design.loads.get(net, []):
            if instance == "port" or design.kind(instance) != "logic":
                continue
            for output, result in evaluate(design, instance, known).items():
                target = design.net(instance, output)
                if result and result[0] == net and target and target not in reached:
                    reached.add(target)
                    queue.append(target)
    return reached


def core_reset_nets(design, prefix, scan_port):
    """The core reset: from the synchronizer's flops through every cell
    that passes one input on in functional mode."""
    known = functional_constants(design, scan_port)
    stages = [name for name in design.flops() if name.startswith(prefix + ".")]
    if not stages:
        raise CheckError(f"no flop of {prefix} in the netlist")
    outputs = set()
    for name in stages:
        for pin in design.cell(name)["outputs"]:
            net = design.net(name, pin)
            if net:
                outputs.add(net)
    return followers(design, outputs, known), stages


def port_reset_nets(design, port, scan_port):
    """The core reset port's own net and the nets that pass it on in
    functional mode."""
    if design.netlist.ports.get(port) != "input":
        raise CheckError(f"no input port {port}")
    known = functional_constants(design, scan_port)
    return followers(design, {design.find(port)}, known)


# ------------------------------------------------------------------
# Cones
# ------------------------------------------------------------------

class Cones:
    """Flops and ports at the start of the combinational cone of a net."""

    def __init__(self, design):
        self.design = design
        self.memo = {}

    def starts(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [(net, False)]
        pending = set()
        while stack:
            current, expanded = stack.pop()
            if current in self.memo and not expanded:
                continue
            driver = self.design.driver.get(current)
            if driver is None:
                if current.startswith("const:"):
                    self.memo[current] = frozenset()
                    continue
                raise CheckError(f"net {current} has no driver")
            instance, pin = driver
            if instance == "port" or self.design.kind(instance) != "logic":
                self.memo[current] = frozenset([driver])
                continue
            inputs = [self.design.net(instance, name) for name in self.design.cell(instance)["inputs"]
                      if self.design.netlist.instances[instance][1].get(name)]
            if not expanded:
                if current in pending:
                    raise CheckError(f"combinational loop through {instance}")
                pending.add(current)
                stack.append((current, True))
                for source in inputs:
                    if source is None:
                        raise CheckError(f"bus on a pin of {instance}")
                    if source not in self.memo:
                        stack.append((source, False))
            else:
                pending.discard(current)
                union = set()
                for source in inputs:
                    union |= self.memo[source]
                self.memo[current] = frozenset(union)
        return self.memo[net]

    def reaches(self, net, nets):
        """Whether the cone of a net touches any of the given nets."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in nets:
                return True
            driver = self.design.driver.get(current)
            if driver is None or driver[0] == "port" or self.design.kind(driver[0]) != "logic":
                continue
            instance = driver[0]
            for name in self.design.cell(instance)["inputs"]:
                source = self.design.net(instance, name)
                if source:
                    stack.append(source)
        return False


# ------------------------------------------------------------------
# Check
# ------------------------------------------------------------------

def synchroniser_sources(path):
    """Signals of the synchroniser crossings of a sign-off configuration
    and the files it includes."""
    names = set()
    paths = [path]
    while paths:
        current = paths.pop()
        try:
            with open(current, "rb") as handle:
                settings = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise CheckError(f"cannot read {current}: {error}")
        paths.extend(settings.get("include", []))
        for crossing in settings.get("crossing", []):
            if crossing.get("scheme") == "synchroniser":
                names.update(crossing.get("from", []))
    if not names:
        raise CheckError(f"no synchroniser crossing in {path}")
    return names


def check(design, prefix, reset_port, scan_port, port_patterns, synchronised):
    reset_nets, stages = core_reset_nets(design, prefix, scan_port)
    pin_nets = port_reset_nets(design, reset_port, scan_port)

    # Flops by their clear. Flops cleared by the core reset port itself
    # are held cleared whenever the core reset acts: it falls only at a
    # clk_core edge after one that sampled the port low, and the port
    # stays low for at least four clk_core cycles, longer than the core
    # reset's clear takes to settle. They are counted apart and are no
    # sinks.
    sources, others, unreset, held = set(), set(), set(), set()
    tree = set()
    for name in design.flops():
        if name in stages:
            continue
        clears = [design.net(name, pin) for pin in design.cell(name)["clears"]]
        clears = [net for net in clears if net and not design.constant(net)]
        if any(net in reset_nets for net in clears):
            sources.add(name)
            tree.update(net for net in clears if net in reset_nets)
        elif clears and all(net in pin_nets for net in clears):
            held.add(name)
        elif clears:
            others.add(name)
        else:
            unreset.add(name)
    if not sources:
        raise CheckError("the core reset net clears no flop")

    # Flops without a clear that flops on another reset write, such as
    # FIFO entries, are outside the core reset as well. Those with the
    # core reset in their input cone take it on the clock edge.
    cones = Cones(design)
    other_starts = {(name, pin) for name in others for pin in design.cell(name)["outputs"]}
    written = set()
    for name in unreset:
        nets = [design.net(name, pin) for pin in sorted(design.cell(name)["data"])]
        nets = [net for net in nets if net]
        if any(cones.starts(net) & other_starts for net in nets) \
                and not any(cones.reaches(net, reset_nets) for net in nets):
            written.add(name)

    # Sinks
    sinks = []
    for name in sorted(others | written):
        for pin in sorted(design.cell(name)["data"]):
            net = design.net(name, pin)
            if net:
                sinks.append((name, pin, net))
    gates = 0
    for name, (cell_name, _) in design.netlist.instances.items():
        cell = design.cells[cell_name]
        if cell["kind"] == "gate":
            for pin in sorted(cell["gate_enable"]):
                sinks.append((name, pin, design.net(name, pin)))
                gates += 1
    ports = 0
    for pattern in port_patterns:
        matched = [name for name, kind in design.netlist.ports.items()
                   if kind == "output" and fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise CheckError(f"no output port matches {pattern}")
        for name in matched:
            for bit in design.netlist.bits_of(name):
                sinks.append(("port", name, design.find(bit)))
                ports += 1
    if gates == 0:
        raise CheckError("no clock gate in the netlist")

    # Each sink's cone against the sources, but at a synchronizer's first
    # stage taking a signal of a synchroniser crossing
    pairs = collections.defaultdict(lambda: [set(), set()])
    excused = 0
    for name, pin, net in sinks:
        if net is None:
            raise CheckError(f"pin {pin} of {name} is not connected")
        for instance, _ in cones.starts(net):
            if instance not in sources:
                continue
            driver = design.driver.get(net)
            if name != "port" and driver and driver[0] == instance and register(instance) in synchronised:
                excused += 1
                continue
            if name == "port":
                key = (register(instance), f"port {pin}", "bit")
            else:
                key = (register(instance), f"{pin} of {register(name)}", "flop")
            pairs[key][0].add(instance)
            pairs[key][1].add(net if name == "port" else name)
    return {
        "tree": len(tree), "sources": len(sources), "others": len(others), "held": len(held),
        "written": len(written), "gates": gates, "ports": ports, "sinks": len(sinks),
        "excused": excused, "pairs": pairs,
    }


def amount(count, word):
    return f"{count} {word}" if count == 1 else f"{count} {word}s"


def main():
    parser = argparse.ArgumentParser(
        description="Find flops cleared by the core reset in the input cones of flops, "
                    "clock gates and ports outside it.")
    parser.add_argument("--liberty", action="append", required=True,
                        help="Liberty file, the cells' library first, then the macros'")
    parser.add_argument("--crossings", required=True,
                        help="sign-off configuration whose [[crossing]] entries name the synchronizers")
    parser.add_argument("--core-reset", default="u_core_reset",
                        help="instance of the core reset synchronizer")
    parser.add_argument("--core-reset-port", default="rst_core_n",
                        help="core reset input port, whose own clear is held through a core reset")
    parser.add_argument("--scan-mode", default="scan_mode", help="scan mode port")
    parser.add_argument("--port", action="append", dest="ports",
                        help="functional output ports, as patterns (default frq_*, fs_*, cfg_*)")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    port_patterns = arguments.ports or ["frq_*", "fs_*", "cfg_*"]

    try:
        synchronised = synchroniser_sources(arguments.crossings)
        cells = read_liberty(arguments.liberty)
        design = Design(Netlist(arguments.netlist), cells)
        result = check(design, arguments.core_reset, arguments.core_reset_port, arguments.scan_mode,
                       port_patterns, synchronised)
    except (CheckError, ValueError, KeyError, IndexError) as error:
        print(f"reset_domains: FAIL {arguments.netlist}: {error}")
        return 1

    counts = (f"{result['sources']} flops cleared by the core reset from {amount(result['tree'], 'net')}, "
              f"{result['sinks']} sinks (D and enable pins of {result['others']} flops on other resets "
              f"and of {result['written']} unreset flops they write, {result['gates']} gate enables, "
              f"{result['ports']} port bits), {amount(result['excused'], 'pair')} at synchronizer first stages, "
              f"{amount(result['held'], 'flop')} cleared by the core reset port itself")
    pairs = result["pairs"]
    for (source, sink, unit), (flops, ends) in sorted(pairs.items()):
        print(f"reset_domains: FAIL {source} ({amount(len(flops), 'flop')}) reaches {sink} "
              f"({amount(len(ends), unit)})")
    if pairs:
        print(f"reset_domains: FAIL, {amount(len(pairs), 'pair')}; {counts}")
        return 1
    print(f"reset_domains: PASS, {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
