#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py: placed layout against the floorplan settings
# ------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys


# ------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{"):
            settings[name] = value[1:-1].split()
            continue
        try:
            settings[name] = float(value)
        except ValueError:
            settings[name] = value
    return settings


# ------------------------------------------------------------------
# LEF sizes
# ------------------------------------------------------------------

def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["CLASS"] and len(words) >= 2:
                sizes.setdefault("class:" + macro, words[1])
    return sizes


# ------------------------------------------------------------------
# DEF reader
# ------------------------------------------------------------------

class Layout:
    def __init__(self):
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.special_layers = set()
        self.signal_layers = set()
        self.nets = {}


def statements(text, section):
    start = re.search(r"^%s\s+\d+\s*;" % section, text, re.M)
    if not start:
        return []
    end = text.index("END %s" % section, start.end())
    body = text[start.end():end]
    return [part.strip() for part in body.split(";") if part.strip()]


def read_def(path):
    text = open(path).read()
    layout = Layout()

    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        layout.units = float(match.group(1))
    scale = layout.units

    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    layout.die = tuple(int(value) / scale for value in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        layout.rows.append((site, int(x) / scale, int(y) / scale, int(count_x), int(count_y), int(step_x) / scale, int(step_y) / scale))

    for statement in statements(text, "COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)", statement)
        if not match:
            continue
        name, master = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        halo = re.search(r"\+\s+HALO\s+(?:SOFT\s+)?(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", statement)
        layout.components[name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
            "halo": tuple(int(value) / scale for value in halo.groups()) if halo else None,
        }

    for statement in statements(text, "PINS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+\s+USE\s+(\S+)", statement)
        layout.pins[name] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "use": use.group(1) if use else "SIGNAL",
        }

    for statement in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect and "PLACEMENT" in statement:
            box = tuple(int(value) / scale for value in rect.groups())
            layout.blockages.append((box, "SOFT" in statement))

    for statement in statements(text, "SPECIALNETS"):
        for layer, width, shape in re.findall(r"(?:ROUTED|NEW|FIXED|SHIELD)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?", statement):
            if int(width) > 0 and shape != "DRCFILL":
                layout.special_layers.add(layer)

    for statement in statements(text, "NETS"):
        match = re.match(r"-\s+(\S+)", statement)
        if not match:
            continue
        name = match.group(1).replace("\\", "")
        layout.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)]
        layout.signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", statement))

    return layout


# ------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------

def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grow(box, halo):
    return (box[0] - halo[0], box[1] - halo[1], box[2] + halo[2], box[3] + halo[3])


def row_box(row):
    site, x, y, count_x, count_y, step_x, step_y = row
    return (x, y, x + count_x * step_x, y + max(count_y * step_y, 2.72))


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print("%s  %-22s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) or fnmatch.fnmatchcase(name.split("[")[0], pattern) for pattern in patterns)


def check_pins(layout, settings, report, macros):
    x0, y0, x1, y1 = layout.die
    tolerance = 2.5
    band_y0, band_y1 = y0, y1
    for box in macros.values():
        if box[1] > (y0 + y1) / 2:
            band_y1 = min(band_y1, box[1])
        else:
            band_y0 = max(band_y0, box[3])

    wrong = []
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND") or pin["x"] is None:
            continue
        if matches(name, settings["west_pins"]):
            side_ok = pin["x"] - x0 <= tolerance and band_y0 <= pin["y"] <= band_y1
        elif matches(name, settings["east_pins"]):
            side_ok = x1 - pin["x"] <= tolerance and band_y0 <= pin["y"] <= band_y1
        elif matches(name, settings["south_pins"]):
            side_ok = pin["y"] - y0 <= tolerance and pin["x"] >= x0 + (x1 - x0) * 2.0 / 3.0
        else:
            side_ok = False
        if not side_ok:
            wrong.append(name)
    unplaced = [name for name, pin in layout.pins.items() if pin["x"] is None]
    report.result("pin sides", not wrong and not unplaced,
                  "%d pins, wrong side: %s, unplaced: %s" % (len(layout.pins), wrong[:6] or "none", unplaced[:6] or "none"))

    clock = layout.pins.get("clk_core")
    if clock:
        middle = (band_y0 + band_y1) / 2
        report.result("clk_core mid-edge", abs(clock["y"] - middle) <= 10.0,
                      "at y %.2f, band middle %.2f um" % (clock["y"], middle))

    layers = sorted({pin["layer"] for pin in layout.pins.values() if pin["use"] not in ("POWER", "GROUND")})
    allowed = signal_layer_range(settings)
    report.result("pin layers", all(layer in allowed for layer in layers), "signal pins on %s" % ", ".join(layers))


def signal_layer_range(settings):
    low, high = settings["signal_layers"].split("-")
    return ["met%d" % index for index in range(int(low[3:]), int(high[3:]) + 1)]


def check_macros(layout, settings, sizes, report):
    macros = {}
    for name, component in layout.components.items():
        if sizes.get("class:" + component["master"]) == "BLOCK":
            macros[name] = component_box(component, sizes)

    if len(macros) != 7:
        report.result("macros", False, "%d SRAMs, 7 expected" % len(macros))
        return macros

    core = core_box(layout)
    middle = (core[1] + core[3]) / 2
    north = sorted((box[0], name) for name, box in macros.items() if box[1] > middle)
    south = sorted((box[0], name) for name, box in macros.items() if box[1] <= middle)

    def role(name):
        master = layout.components[name]["master"]
        if master == settings["soft_master"]:
            return "soft"
        match = re.search(r"history(\d)", name)
        if match:
            return "history%s" % match.group(1)
        return "ring"

    north_roles = [role(name) for x, name in north]
    south_roles = [role(name) for x, name in south]
    report.result("macro rows", north_roles == ["ring", "history0", "history1", "soft"] and south_roles == ["ring", "history2", "history3"],
                  "north %s, south %s" % (north_roles, south_roles))

    orients = {"north": {layout.components[name]["orient"] for x, name in north},
               "south": {layout.components[name]["orient"] for x, name in south}}
    want = {"north": def_orient(settings["north_orientation"]), "south": def_orient(settings["south_orientation"])}
    report.result("macro orientation", orients["north"] == {want["north"]} and orients["south"] == {want["south"]},
                  "north %s, south %s" % (sorted(orients["north"]), sorted(orients["south"])))

    channel = settings["edge_channel"]
    gap = settings["macro_gap"]
    edge_ok = all(macros[name][3] <= core[3] - channel + 1e-3 for x, name in north) and \
        all(macros[name][1] >= core[1] + channel - 1e-3 for x, name in south) and \
        all(macros[row[0][1]][0] >= core[0] + channel - 1e-3 for row in (north, south))
    least_edge = min([core[3] - macros[name][3] for x, name in north] + [macros[name][1] - core[1] for x, name in south])
    report.result("edge channels", edge_ok, "at least %.2f um to the core edge, %.0f required" % (least_edge, channel))

    gaps = [macros[right][0] - macros[left][2] for row in (north, south) for (xl, left), (xr, right) in zip(row, row[1:])]
    report.result("macro gaps", min(gaps) >= gap - 1e-3, "smallest %.2f um, %.0f required" % (min(gaps), gap))

    halos = [layout.components[name]["halo"] for name in macros]
    halo = settings["macro_halo"]
    report.result("halos", all(item and min(item) >= halo - 1e-3 for item in halos), "%.0f um on each SRAM" % halo)

    intruding = [row for row in layout.rows if any(overlaps(row_box(row), grow(box, (halo,) * 4)) for box in macros.values())]
    report.result("rows clear of halos", not intruding, "%d rows, %d inside a halo" % (len(layout.rows), len(intruding)))

    soft = [box for box, is_soft in layout.blockages if is_soft]
    report.result("channel blockages", len(soft) >= len(gaps), "%d soft placement blockages" % len(soft))
    return macros


def def_orient(orientation):
    return {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}.get(orientation, orientation)


def core_box(layout):
    boxes = [row_box(row) for row in layout.rows]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_utilization(layout, settings, sizes, report):
    core = core_box(layout)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    missing = set()
    for component in layout.components.values():
        master = component["master"]
        if re.search(r"__(fill|decap|fakediode)_", master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    target = settings["target_utilization"] * 100
    utilization = 100.0 * used / core_area
    report.result("utilization", abs(utilization - target) <= 1.0 and not missing,
                  "%.2f%% of %.0f x %.0f um core, target %.0f%% +-1%s" % (
                      utilization, core[2] - core[0], core[3] - core[1], target,
                      ", no size for %s" % sorted(missing) if missing else ""))
    width = core[2] - core[0]
    height = core[3] - core[1]
    report.result("aspect", abs(width / height - settings["aspect_ratio"]) <= 0.05,
                  "%.3f wide, target %.2f" % (width / height, settings["aspect_ratio"]))


def check_placement(layout, report):
    unplaced = [name for name, component in layout.components.items() if component["status"] == "UNPLACED"]
    report.result("placed", not unplaced, "%d components, unplaced: %s" % (len(layout.components), unplaced[:5] or "none"))


def check_scan(layout, settings, report):
    plain = [name for name, component in layout.components.items()
             if re.match(r"sky130_fd_sc_hd__e?df", component["master"])]
    scan = {name for name, component in layout.components.items()
            if re.match(r"sky130_fd_sc_hd__s(e)?df", component["master"])}
    report.result("scan flops", not plain and scan, "%d scan flops, %d plain: %s" % (len(scan), len(plain), plain[:4] or "none"))

    pin_net = {}
    for net, terms in layout.nets.items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
    masters = {name: component["master"] for name, component in layout.components.items()}

    # Placement may put buffers or inverter pairs between a flop's Q
    # and the next SCD
    repeater = r"__(clk)?(buf|inv|bufinv|invlp)_|__dlygate|__clkdlybuf"

    # A chain passes from one clock root to the next through a lockup
    # latch, from D to Q
    latch = r"__dlxtn_"

    def passed_through(inst, pin):
        master = masters.get(inst, "")
        if pin == "A" and re.search(repeater, master):
            return pin_net.get((inst, "X")) or pin_net.get((inst, "Y"))
        if pin == "D" and re.search(latch, master):
            return pin_net.get((inst, "Q"))
        return None

    def source_flop(net):
        inverted = False
        for step in range(32):
            terms = layout.nets.get(net, [])
            flops = [inst for inst, pin in terms if pin == "Q" and inst in scan]
            if flops:
                return None if inverted else flops[0]
            drivers = [(inst, pin) for inst, pin in terms if pin in ("X", "Y") and re.search(repeater, masters.get(inst, ""))]
            if not drivers:
                return None
            inst, pin = drivers[0]
            inverted ^= pin == "Y"
            net = pin_net.get((inst, "A"))
        return None

    def scan_loads(net, seen=None):
        seen = seen or set()
        loads = []
        for inst, pin in layout.nets.get(net, []):
            if pin == "SCD" and inst in scan:
                loads.append(inst)
            elif passed_through(inst, pin) and inst not in seen:
                seen.add(inst)
                loads.extend(scan_loads(passed_through(inst, pin), seen))
        return loads

    def reaches_scan_out(net, seen=None):
        seen = seen or set()
        for inst, pin in layout.nets.get(net, []):
            if inst == "PIN" and pin.startswith("scan_out"):
                return True
            if passed_through(inst, pin) and inst not in seen:
                seen.add(inst)
                if reaches_scan_out(passed_through(inst, pin), seen):
                    return True
        return False

    own_loop = [name for name in scan if source_flop(pin_net.get((name, "SCD"))) == name]
    if len(own_loop) == len(scan):
        report.result("scan chains", True, "not stitched yet, every SCD on its own Q")
        return

    chains = 0
    lengths = []
    for net, terms in layout.nets.items():
        if not any(inst == "PIN" and pin.startswith("scan_in") for inst, pin in terms):
            continue
        visited = set()
        while net is not None:
            if reaches_scan_out(net):
                chains += 1
                lengths.append(len(visited))
                break
            loads = scan_loads(net)
            if len(loads) != 1 or loads[0] in visited:
                break
            visited.add(loads[0])
            net = pin_net.get((loads[0], "Q"))
    report.result("scan chains", chains == int(settings["scan_chains"]),
                  "%d chains from scan_in to scan_out, %d required, %d flops on their own Q" % (
                      chains, settings["scan_chains"], len(own_loop)))

    # Balanced within 1% of the mean length
    spread = max(lengths) - min(lengths) if lengths else 0
    balanced = bool(lengths) and spread <= 0.01 * sum(lengths) / len(lengths)
    report.result("chain lengths", balanced, "%s flops, spread %d" % (sorted(lengths), spread))


def check_layers(layout, settings, report):
    supply = sorted(layout.special_layers)
    allowed = set(settings["supply_layers"]) | {"met1"}
    report.result("grid layers", set(supply) <= allowed and set(settings["supply_layers"]) <= set(supply),
                  "supply wires on %s" % ", ".join(supply))
    supply_pins = sorted({pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")})
    report.result("supply pins", supply_pins == [settings["supply_layers"][-1]], "block supply pins on %s" % ", ".join(supply_pins) if supply_pins else "none")
    signal = sorted(layout.signal_layers)
    allowed = signal_layer_range(settings)
    report.result("signal layers", all(layer in allowed for layer in signal),
                  "signal wires on %s" % (", ".join(signal) or "none yet"))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed DEF against the floorplan settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEF files, for sizes")
    parser.add_argument("--only", action="append", default=[], choices=["pins", "macros", "utilization", "scan", "layers", "placement"])
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    layout = read_def(arguments.def_file)
    report = Report()
    groups = set(arguments.only) or {"pins", "macros", "utilization", "scan", "layers", "placement"}

    macros = {}
    if "macros" in groups or "pins" in groups:
        macros = {name: component_box(component, sizes) for name, component in layout.components.items()
                  if sizes.get("class:" + component["master"]) == "BLOCK"}
    if "placement" in groups:
        check_placement(layout, report)
    if "utilization" in groups:
        check_utilization(layout, settings, sizes, report)
    if "macros" in groups:
        check_macros(layout, settings, sizes, report)
    if "pins" in groups:
        check_pins(layout, settings, report, macros)
    if "layers" in groups:
        check_layers(layout, settings, report)
    if "scan" in groups:
        check_scan(layout, settings, report)

    print("%s: %d failed" % (arguments.def_file, report.failures))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
