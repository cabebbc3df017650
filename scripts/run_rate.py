#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_rate.py: share of equal-symbol runs followed by errors
# ------------------------------------------------------------------

import argparse
import collections
import math
import pathlib
import re
import sys


class CheckError(Exception):
    pass


HEADER = re.compile(
    r'^MEASURE run rate: loop gain ([0-9a-f]{8}), amplitude (\d+), noise ([\d.]+), '
    r'symbol 0 ([\d.-]+) samples ahead, (\d+) symbols a channel, (\d+) to (\d+) random symbols between runs$')
CHANNEL = re.compile(
    r'^MEASURE run rate channel (\d), length (\d+): (\d+) runs, (\d+) followed by a wrong decision, '
    r'(\d+) by a slip, (\d+) wrong decisions, (\d+) wrong in the lead-in, symbol count moved by (-?\d+)$')
DETAIL = re.compile(
    r'^run_rate: channel (\d), run of (\d+) from symbol (\d+): (\d+) wrong up to symbol (\d+), '
    r'the first (-?\d+) and the last (-?\d+) symbols after its end(, slipped by -?\d+)?$')
LEVELS = ("release", "x8")
Z = 1.96


# ------------------------------------------------------------------
# Logs
# ------------------------------------------------------------------

def read_log(path):
    header = None
    channels = {}
    details = collections.Counter()
    passed = False
    for line in path.read_text().splitlines():
        if line.startswith("MEASURE"):
            match = HEADER.match(line)
            if match:
                if header is not None:
                    raise CheckError(f"{path}: two header lines")
                header = match.groups()
                continue
            match = CHANNEL.match(line)
            if not match:
                raise CheckError(f"{path}: line not understood: {line}")
            channel = int(match.group(1))
            if channel in channels:
                raise CheckError(f"{path}: channel {channel} reported twice")
            channels[channel] = tuple(int(match.group(index)) for index in range(2, 6))
        elif line.startswith("run_rate:"):
            match = DETAIL.match(line)
            if not match:
                raise CheckError(f"{path}: line not understood: {line}")
            details[int(match.group(1))] += 1
        elif "BENCH FAIL" in line:
            raise CheckError(f"{path}: {line.strip()}")
        elif line.strip() == "BENCH PASS":
            passed = True
    if header is None:
        raise CheckError(f"{path}: no header line")
    if sorted(channels) != list(range(8)):
        raise CheckError(f"{path}: channels reported {sorted(channels)}, 8 expected")
    if not passed:
        raise CheckError(f"{path}: no BENCH PASS")
    for channel, (length, runs, followed, slips) in channels.items():
        if details[channel] != followed:
            raise CheckError(f"{path}: channel {channel} lists {details[channel]} runs with wrong decisions, "
                             f"its count is {followed}")
        if runs == 0:
            raise CheckError(f"{path}: channel {channel} placed no run")
    return header, channels


def gather(folder):
    totals = collections.defaultdict(lambda: [0, 0, 0])
    conditions = set()
    logs = 0
    for level in LEVELS:
        rc_files = sorted((folder / level).glob("*.rc"))
        if not rc_files:
            raise CheckError(f"{folder / level}: no runs")
        for rc_file in rc_files:
            log = rc_file.with_suffix(".log")
            if not log.exists():
                raise CheckError(f"{log}: missing")
            code = rc_file.read_text().strip()
            if code != "0":
                raise CheckError(f"{log}: exit code {code}")
            header, channels = read_log(log)
            conditions.add(header[1:4] + header[5:])
            for length, runs, followed, slips in channels.values():
                entry = totals[(header[0], length, level)]
                entry[0] += runs
                entry[1] += followed
                entry[2] += slips
            logs += 1
    if len(conditions) != 1:
        raise CheckError(f"runs at different conditions: {sorted(conditions)}")
    return totals, conditions.pop(), logs


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def upper_bound(hits, trials):
    share = hits / trials
    centre = share + Z * Z / (2 * trials)
    spread = Z * math.sqrt(share * (1 - share) / trials + Z * Z / (4 * trials * trials))
    return (centre + spread) / (1 + Z * Z / trials)


def cell(entry):
    runs, followed = entry[0], entry[1]
    return f"{followed:,} of {runs:,} ({100 * followed / runs:.2f}%, <{100 * upper_bound(followed, runs):.2f}%)"


def write_table(totals, condition, logs):
    amplitude, noise, early, gap_least, gap_most = condition
    lines = [f"Amplitude {amplitude}, noise {noise} LSB rms, symbol 0 {early} samples ahead, "
             f"{gap_least} to {gap_most} random symbols between runs, {logs} test runs over both levels. "
             "The runs followed by a wrong decision before the next run, with the share and its "
             "95% upper bound (Wilson), and the runs followed by a slip of the symbol count.", ""]
    for gain in sorted({key[0] for key in totals}):
        lengths = sorted({key[1] for key in totals if key[0] == gain})
        rows = [("length", "release 1.x", "slips", "derivative", "slips")]
        for length in lengths:
            release = totals.get((gain, length, "release"))
            x8 = totals.get((gain, length, "x8"))
            if release is None or x8 is None:
                raise CheckError(f"loop gain {gain}, length {length}: not run at both levels")
            rows.append((str(length) if length else "none", cell(release), str(release[2]), cell(x8), str(x8[2])))
        widths = [max(len(row[index]) for row in rows) for index in range(5)]
        rule = " ".join("=" * width for width in widths)
        lines += [f"LOOP_GAIN {gain}:", "", rule,
                  " ".join(text.ljust(width) for text, width in zip(rows[0], widths)).rstrip(), rule]
        lines += [" ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows[1:]]
        lines += [rule, ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="share of equal-symbol runs followed by wrong decisions")
    parser.add_argument("folder", type=pathlib.Path)
    arguments = parser.parse_args()
    try:
        totals, condition, logs = gather(arguments.folder)
        print(write_table(totals, condition, logs))
    except CheckError as error:
        print(f"run_rate: FAIL {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
