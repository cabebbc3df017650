#!/usr/bin/env python3
# ------------------------------------------------------------------
# def_nets.py: nets of an ECO's DEF against its start
# ------------------------------------------------------------------
#
# Reads the NETS and SPECIALNETS sections of two DEF files and sorts
# every net into: the same (pins and wiring), added, removed, with
# other pins (the nets that the change touched), and rerouted (the
# same pins, other wiring: nets that the router moved although the
# change did not touch them). Clock nets are counted apart. The report
# lists every net of the last three kinds. The script fails if either
# file has no NETS section or a net entry that it cannot read.

import argparse
import re
import sys


def read_nets(path):
    """{section: {net: (pins, wiring, use)}} of one DEF."""
    sections = {}
    section = None
    entry = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if section is None:
                match = re.match(r"(SPECIALNETS|NETS)\s+\d+\s*;", stripped)
                if match:
                    section = match.group(1)
                    sections[section] = {}
                continue
            if stripped.startswith("END " + section):
                if entry:
                    sys.exit("def_nets: %s: an entry of %s does not end" % (path, section))
                section = None
                continue
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                match = re.match(r"-\s+(\S+)\s*(.*);$", text)
                if not match:
                    sys.exit("def_nets: %s: cannot read %s" % (path, text[:80]))
                name, body = match.groups()
                head, _, rest = body.partition("+")
                pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)", head)))
                use = re.search(r"\+\s*USE\s+(\w+)", body)
                wiring = " ".join(re.sub(r"\+\s*USE\s+\w+", "", "+" + rest).split()) if rest else ""
                sections[section][name] = (pins, wiring, use.group(1) if use else "SIGNAL")
    if "NETS" not in sections:
        sys.exit("def_nets: %s has no NETS section" % path)
    return sections


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = read_nets(arguments.start)
    final = read_nets(arguments.final)
    lines = ["def_nets: %s against %s" % (arguments.final, arguments.start), ""]
    summary = []
    for section in ("NETS", "SPECIALNETS"):
        before = start.get(section, {})
        after = final.get(section, {})
        added = sorted(set(after) - set(before))
        removed = sorted(set(before) - set(after))
        repinned = sorted(n for n in set(before) & set(after) if before[n][0] != after[n][0])
        rerouted = sorted(n for n in set(before) & set(after)
                          if before[n][0] == after[n][0] and before[n][1] != after[n][1])
        same = len(set(before) & set(after)) - len(repinned) - len(rerouted)
        clocks = [n for n in rerouted if after[n][2] == "CLOCK"]
        summary.append("def_nets: %s: %d the same, %d added, %d removed, %d with other pins, "
                       "%d rerouted with the same pins (%d of them clock nets)" % (
                           section, same, len(added), len(removed), len(repinned), len(rerouted), len(clocks)))
        for title, names in (("added", added), ("removed", removed), ("with other pins", repinned),
                             ("rerouted with the same pins", rerouted)):
            lines.append("%s %s (%d):" % (section, title, len(names)))
            lines += ["  %s%s" % (n, "  (clock)" if n in after and after[n][2] == "CLOCK" else "") for n in names]
            lines.append("")
    with open(arguments.report, "w") as out:
        out.write("\n".join(summary + [""] + lines) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
