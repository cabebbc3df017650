#!/usr/bin/env python3
# ------------------------------------------------------------------
# compare_models.py: port models of two releases of the block
# ------------------------------------------------------------------
#
# Reads two Liberty models of the block at one corner (the release that
# is replaced, and the one that replaces it) and compares every timing
# table of every port arc: clock-to-output, setup, hold, recovery,
# removal and the transitions. Arcs pair by port, related pin, timing
# type, sense and condition, in order. Where the two tables have other
# index points, the second is interpolated at the first's points. The
# load axis of an output arc counts the pin's own wire, which the model
# also gives as the pin's capacitance, so the second model is read at
# the same load outside the block: the first's load plus the change of
# the pin's capacitance. Each
# port gets the largest difference of its arcs, and fails above the
# tolerance. A port or an arc that only one model has fails, as does a
# model without a cell or with no timing arc.

import argparse
import bisect
import re
import sys


def tokens(text):
    return re.findall(r'"[^"]*"|[A-Za-z_][\w\[\].]*|-?\d+\.?\d*(?:[eE][-+]?\d+)?|[{}();:,\\]', text)


def parse_groups(text):
    """Nested Liberty groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    position = 0
    root = ("root", "", {}, [])
    stack = [root]
    pattern = re.compile(r'\s*(?:(\})|([A-Za-z_]\w*)\s*\(([^)]*)\)\s*(\{|;)|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;]*);)', re.S)
    while position < len(text):
        match = pattern.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            sys.exit("compare_models: cannot read the model near: %s" % text[position:position + 60].strip())
        position = match.end()
        close, kind, argument, opener, attribute, value = match.groups()
        if close:
            stack.pop()
            if not stack:
                sys.exit("compare_models: an unmatched brace")
        elif kind:
            if opener == "{":
                group = (kind, argument.strip().strip('"'), {}, [])
                stack[-1][3].append(group)
                stack.append(group)
            else:
                stack[-1][2].setdefault(kind, []).append(argument)
        else:
            stack[-1][2].setdefault(attribute, []).append(value.strip().strip('"'))
    return root


def numbers(text):
    return [float(x) for x in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def table_of(group, templates):
    """(index_1, index_2, rows) of a table group."""
    kind, template, attributes, children = group
    values = attributes.get("values")
    if not values:
        return None
    flat = [numbers(value) for value in re.findall(r'"([^"]*)"', values[0])]
    indices = dict(templates.get(template, {}))
    variables = indices.pop("variables", ["", ""])
    for number in ("index_1", "index_2"):
        if number in attributes:
            indices[number] = numbers(attributes[number][0])
    index_1 = indices.get("index_1", [0.0])
    index_2 = indices.get("index_2")
    # Which axis is the load on the pin (0, 1 or None)
    load = next((n for n, name in enumerate(variables) if name == "total_output_net_capacitance"), None)
    if index_2 is None:
        rows = [[v] for v in flat[0]] if len(flat) == 1 else flat
        if len(rows) != len(index_1):
            rows = [[v] for row in flat for v in row]
        return (index_1, [0.0], rows, load)
    return (index_1, index_2, flat, load)


def interpolate(points, values, x):
    if len(points) == 1:
        return values[0]
    i = max(1, min(len(points) - 1, bisect.bisect_left(points, x)))
    x0, x1 = points[i - 1], points[i]
    y0, y1 = values[i - 1], values[i]
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0) if x1 != x0 else y0


def value_at(table, x, y):
    index_1, index_2, rows, load = table
    column = [interpolate(index_2, row, y) for row in rows]
    return interpolate(index_1, column, x)


def arcs(path):
    root = parse_groups(open(path).read())
    library = next((g for g in root[3] if g[0] == "library"), None)
    if library is None:
        sys.exit("compare_models: %s has no library" % path)
    templates = {}
    for group in library[3]:
        if group[0].endswith("template"):
            templates[group[1]] = {k: numbers(v[0]) for k, v in group[2].items() if k.startswith("index_")}
            templates[group[1]]["variables"] = [group[2].get("variable_%d" % n, [""])[0] for n in (1, 2)]
    cell = next((g for g in library[3] if g[0] == "cell"), None)
    if cell is None:
        sys.exit("compare_models: %s has no cell" % path)
    pins = {}

    def collect(group):
        for child in group[3]:
            if child[0] == "bus":
                collect(child)
            elif child[0] == "pin":
                tables = {}
                seen = {}
                for timing in child[3]:
                    if timing[0] != "timing":
                        continue
                    attributes = timing[2]
                    key = tuple(attributes.get(name, [""])[0] for name in
                                ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"))
                    seen[key] = seen.get(key, 0) + 1
                    for table in timing[3]:
                        parsed = table_of(table, templates)
                        if parsed:
                            tables[key + (seen[key], table[0])] = parsed
                capacitance = child[2].get("capacitance", ["0"])[0]
                pins[child[1]] = (tables, float(capacitance))
    collect(cell)
    if not any(tables for tables, _ in pins.values()):
        sys.exit("compare_models: %s has no timing arc" % path)
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True, help="model of the release that is replaced")
    parser.add_argument("--after", required=True, help="model of the release that replaces it")
    parser.add_argument("--tolerance-ps", type=float, required=True)
    arguments = parser.parse_args()

    before = arcs(arguments.before)
    after = arcs(arguments.after)
    failures = 0
    lines = []
    worst_all = (0.0, "", "")
    for pin in sorted(set(before) | set(after)):
        if pin not in before or pin not in after:
            lines.append("FAIL  %-22s only in the %s model" % (pin, "new" if pin in after else "old"))
            failures += 1
            continue
        old_tables, old_cap = before[pin]
        new_tables, new_cap = after[pin]
        if set(old_tables) != set(new_tables):
            missing = sorted(set(old_tables) ^ set(new_tables))
            lines.append("FAIL  %-22s arcs differ: %s" % (pin, ", ".join("/".join(str(k) for k in m if k) for m in missing[:3])))
            failures += 1
            continue
        worst = (0.0, "", 0.0, 0.0)
        # The load axis counts the pin's own wire: at each point the new
        # table is read at the same load outside the block, that is
        # shifted by the change of the pin's capacitance
        shift = new_cap - old_cap
        for key, old in old_tables.items():
            new = new_tables[key]
            for i, x in enumerate(old[0]):
                for j, y in enumerate(old[1]):
                    a = old[2][i][j] if j < len(old[2][i]) else old[2][i][-1]
                    b = value_at(new, x + (shift if old[3] == 0 else 0.0), y + (shift if old[3] == 1 else 0.0))
                    if abs(b - a) > abs(worst[0]):
                        worst = (b - a, "%s %s %s" % (key[1] or "-", key[0], key[-1]), a, b)
        difference_ps = worst[0] * 1000.0
        verdict = "pass" if abs(difference_ps) <= arguments.tolerance_ps else "FAIL"
        if verdict == "FAIL":
            failures += 1
        if abs(difference_ps) > abs(worst_all[0]):
            worst_all = (difference_ps, pin, worst[1])
        lines.append("%-4s  %-22s %7.1f ps  %-40s %9.4f -> %9.4f ns  cap %.4f -> %.4f pF" % (
            verdict, pin, difference_ps, worst[1], worst[2], worst[3], old_cap, new_cap))
    print("compare_models: %s against %s, tolerance %.1f ps" % (arguments.after, arguments.before, arguments.tolerance_ps))
    print("\n".join(lines))
    print("compare_models: %d ports, %d over the tolerance or unpaired; largest difference %.1f ps at %s (%s)" % (
        len(set(before) | set(after)), failures, worst_all[0], worst_all[1], worst_all[2]))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
