#!/usr/bin/env python3
# ------------------------------------------------------------------
# queue_search.py: derivative queue depth, cycle model search
# ------------------------------------------------------------------

import argparse
import multiprocessing
import random
import sys
import time

CHANNELS = 8
RING_SIZE = 64
PREFETCH = 4
NONE = -1

# Cycle offsets from a west-port sample. The port register delays the
# ring write by one cycle. An output enters the history write queue six
# cycles after its issue (five interpolator stages and the correlator's
# product register) and the frequency-word queue one cycle later.
WRITE_DELAY = 1
HISTORY_DELAY = 6
WORD_DELAY = 7


# ==================================================================
# Front end model
# ==================================================================

# A channel is (write, read, fetch_even, fetch_odd, prefetch), with the
# prefetch as a bit mask over sample indices. Indices are kept relative
# to a base that follows the read pointer in steps of four, so equal
# front ends give equal tuples. With the timing step at 0 every output
# takes exactly one sample, so the read pointer mod 4 is the phase.
#
# The state is (channels, fetched, arrived, order). fetched and arrived
# hold each ring's read in the macro and in the read register, as
# channel * 16 + index or NONE.

START_CHANNEL = (0, 0, 0, 1, 0)
START = ((START_CHANNEL,) * CHANNELS, (NONE, NONE), (NONE, NONE),
         tuple(range(CHANNELS)))


def rebase(read_index, channel, offset):
    if read_index == NONE or read_index >> 4 != channel:
        return read_index
    return read_index - offset


def step(state, arrival, clear=0, base=4):
    """One clk_core cycle.

    arrival is the channel of the sample in the west input register
    (its ring write cycle) or NONE, and clear the mask of chan_clear.
    Returns the next state, the issued outputs in pipe order as
    (channel, phase), the fetch requests per ring and the issue
    requests. With base 2 the state keeps only the read pointer's
    parity, which decides every fetch and issue but not the phase.
    """
    channels, fetched, arrived, order = state

    # Fetch, nearest sample first and ties to the lower channel
    grants = [NONE, NONE]
    asks = [0, 0]
    for ring in (0, 1):
        best = None
        for c in range(CHANNELS):
            write, read, fetch_even, fetch_odd, _ = channels[c]
            index = fetch_odd if ring else fetch_even
            distance = index - read
            if distance < PREFETCH and index < write:
                asks[ring] += 1
                if best is None or distance < best[0]:
                    best = (distance, c, index)
        if best is not None:
            grants[ring] = best[1] * 16 + best[2]

    # Issue requests, from the prefetch or from the read register
    requests = []
    for c in range(CHANNELS):
        read = channels[c][1]
        if channels[c][4] >> read & 1 or arrived[read & 1] == c * 16 + read:
            requests.append(c)

    # The grant ignores clears, so a cleared channel can take a pipe and
    # a fetch port in its clear cycle with the result thrown away
    served = [c for c in order if c in requests][:2]
    waiting = [c for c in order if c in requests and c not in served]
    order = tuple(waiting + [c for c in order if c not in waiting])
    issued = [(c, channels[c][1] & 3) for c in served if not clear >> c & 1]

    # Channel registers and ring write
    next_channels = list(channels)
    for c in range(CHANNELS):
        if clear >> c & 1:
            next_channels[c] = START_CHANNEL
            continue

        write, read, fetch_even, fetch_odd, prefetch = channels[c]
        backlog = write - read
        for ring in (0, 1):
            if arrived[ring] != NONE and arrived[ring] >> 4 == c:
                prefetch |= 1 << (arrived[ring] & 15)
        if c in served:
            prefetch &= ~(1 << read)
            read += 1
        if grants[0] != NONE and grants[0] >> 4 == c:
            fetch_even += 2
        if grants[1] != NONE and grants[1] >> 4 == c:
            fetch_odd += 2
        if arrival == c and backlog < RING_SIZE:
            write += 1
        next_channels[c] = (write, read, fetch_even, fetch_odd, prefetch)

    # Reads in flight, dropped by a clear of their channel
    next_fetched = [NONE, NONE]
    next_arrived = [NONE, NONE]
    for ring in (0, 1):
        if grants[ring] != NONE and not clear >> (grants[ring] >> 4) & 1:
            next_fetched[ring] = grants[ring]
        if fetched[ring] != NONE and not clear >> (fetched[ring] >> 4) & 1:
            next_arrived[ring] = fetched[ring]

    # Rebase
    for c in range(CHANNELS):
        write, read, fetch_even, fetch_odd, prefetch = next_channels[c]
        if read >= base:
            next_channels[c] = (write - base, read - base, fetch_even - base,
                                fetch_odd - base, prefetch >> base)
            for ring in (0, 1):
                next_fetched[ring] = rebase(next_fetched[ring], c, base)
                next_arrived[ring] = rebase(next_arrived[ring], c, base)

    next_state = (tuple(next_channels), tuple(next_fetched),
                  tuple(next_arrived), order)
    return next_state, issued, asks, len(requests)


# ==================================================================
# Queues
# ==================================================================

def queue_counts(entries, cycles):
    """Count register per cycle from the entries of each cycle."""
    count = 0
    counts = []
    for cycle in range(cycles):
        counts.append(count)
        entering = entries.get(cycle, 0)
        if count + entering > 0:
            count = count + entering - 1
    return counts


def replay(samples, clears):
    """Exact run of a pattern from reset, in west-port cycles.

    samples holds the channel or NONE of each port cycle, clears maps a
    clk_core cycle to its chan_clear mask.
    """
    cycles = len(samples) + WORD_DELAY + 8
    state = START
    issues = []
    history = {}
    word = {}
    for cycle in range(cycles):
        port = cycle - WRITE_DELAY
        arrival = samples[port] if 0 <= port < len(samples) else NONE
        state, issued, _, _ = step(state, arrival, clears.get(cycle, 0))
        for pipe, (channel, phase) in enumerate(issued):
            issues.append((cycle, pipe, channel, phase))
            if phase != 3:
                continue
            lost = any(clears.get(cycle + delay, 0) >> channel & 1
                       for delay in range(1, HISTORY_DELAY + 1))
            if not lost:
                history[cycle + HISTORY_DELAY] = history.get(cycle + HISTORY_DELAY, 0) + 1
                word[cycle + WORD_DELAY] = word.get(cycle + WORD_DELAY, 0) + 1
    total = cycles + WORD_DELAY + 8
    return issues, history, word, queue_counts(history, total), queue_counts(word, total)


# ==================================================================
# Search
# ==================================================================

def moves(clears):
    arrivals = [NONE] + list(range(CHANNELS))
    masks = [0]
    if clears == "single":
        masks += [1 << c for c in range(CHANNELS)]
    return [(arrival, mask) for mask in masks for arrival in arrivals]


def sample_multi(job):
    """Random clears of two or more channels from closed states."""
    states, seed, seconds = job
    known = set(states)
    rng = random.Random(seed)
    multi = [mask for mask in range(1 << CHANNELS) if bin(mask).count("1") >= 2]
    tried = 0
    escaped = 0
    worst = 0
    stop = time.time() + seconds
    while time.time() < stop:
        for _ in range(1000):
            state = rng.choice(states)
            arrival = rng.randrange(NONE, CHANNELS)
            next_state, issued, _, _ = step(state, arrival, rng.choice(multi), 2)
            tried += 1
            worst = max(worst, len(issued))
            if next_state not in known:
                escaped += 1
    return tried, escaped, worst


def expand(job):
    frontier, move_list, base = job
    found = set()
    worst = [0, 0, 0, 0]
    for state in frontier:
        for arrival, mask in move_list:
            next_state, issued, asks, requests = step(state, arrival, mask, base)
            worst[0] = max(worst[0], len(issued))
            worst[1] = max(worst[1], asks[0], asks[1])
            worst[2] = max(worst[2], requests)
            worst[3] = max(worst[3], max(ch[0] - ch[1] for ch in next_state[0]))
            found.add(next_state)
    return found, worst


def search(clears, threads, seconds, state_limit, multi_seconds):
    """Breadth-first closure of the reachable front ends."""
    move_list = moves(clears)
    reached = {START}
    frontier = [START]
    worst = [0, 0, 0, 0]
    level = 0
    start = time.time()
    closed = False

    with multiprocessing.Pool(threads) as pool:
        while frontier:
            if time.time() - start > seconds or len(reached) > state_limit:
                break
            size = max(1, len(frontier) // (threads * 4))
            jobs = [(frontier[i:i + size], move_list, 2) for i in range(0, len(frontier), size)]
            next_frontier = []
            for found, part in pool.imap_unordered(expand, jobs):
                worst = [max(a, b) for a, b in zip(worst, part)]
                for state in found:
                    if state not in reached:
                        reached.add(state)
                        next_frontier.append(state)
            frontier = next_frontier
            level += 1
            print(f"level {level:3d}  new {len(frontier):9d}  states {len(reached):10d}  "
                  f"issues {worst[0]}  fetch requests {worst[1]}  "
                  f"issue requests {worst[2]}  backlog {worst[3]}  "
                  f"{time.time() - start:7.1f} s", flush=True)
        closed = not frontier

        tried = escaped = 0
        if closed and multi_seconds > 0:
            states = list(reached)
            jobs = [(states, seed, multi_seconds) for seed in range(threads)]
            for part_tried, part_escaped, part_worst in pool.imap_unordered(sample_multi, jobs):
                tried += part_tried
                escaped += part_escaped
                worst[0] = max(worst[0], part_worst)

    return {
        "clears": clears,
        "moves": len(move_list),
        "levels": level,
        "states": len(reached),
        "closed": closed,
        "seconds": time.time() - start,
        "issues": worst[0],
        "fetch_requests": worst[1],
        "issue_requests": worst[2],
        "backlog": worst[3],
        "multi_clears_tried": tried,
        "multi_clears_escaped": escaped,
    }


# ==================================================================
# Pattern
# ==================================================================

def dense_pattern(symbols):
    """Channels in turn, so that every phase-3 sample follows another."""
    samples = []
    for _ in range(symbols * 4):
        samples.extend(range(CHANNELS))
    return samples


def read_pattern(path):
    # A disabled channel's samples are given as none, because the model
    # writes every sample it is given
    samples = []
    clears = {}
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "clear":
                clears[int(words[1])] = clears.get(int(words[1]), 0) | int(words[2], 16)
            elif words[0] == "none":
                samples.append(NONE)
            else:
                samples.append(int(words[0]))
    return samples, clears


def bursts(cycles):
    runs = []
    for cycle in sorted(cycles):
        if runs and cycle == runs[-1][1] + 1:
            runs[-1][1] = cycle
        else:
            runs.append([cycle, cycle])
    return ", ".join(f"{first}-{last}" for first, last in runs)


def write_pattern(path, samples, issues, history, word, history_counts, word_counts):
    rule = "# " + "-" * 66
    lines = [
        rule,
        "# queue_depth_pattern.txt: densest symbol ends at timing step 0",
        rule,
        "",
        "# Start from reset with every channel enabled and no register write.",
        "# Line k is the west-port sample of clk_core cycle k (smp_valid high,",
        f"# smp_channel as given) or none. Each channel gets its first {len(samples) // CHANNELS // 4}",
        "# symbols only, so every timing step it uses is 0. The sample of line k",
        "# is written to its ring in cycle k+1 and issued in cycle k+4, and a",
        "# symbol's last sample enters the history write queue in cycle k+10",
        "# and the frequency-word queue in cycle k+11.",
        "#",
        "# figure                      history write queue   frequency-word queue",
        f"# entries                     {sum(history.values()):<21d} {sum(word.values())}",
        f"# entry cycles                {bursts(history):<21s} {bursts(word)}",
        f"# most entering in a cycle    {max(history.values()):<21d} {max(word.values())}",
        f"# largest count (depth_max)   {max(history_counts):<21d} {max(word_counts)}",
        f"# two entering (two_entered)  {0:<21d} 0",
        "#",
        f"# Outputs issued: {len(issues)}, pipe 1 none. The count stays 0 in every cycle.",
        "",
    ]
    lines += ["none" if sample == NONE else str(sample) for sample in samples]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ==================================================================
# Main
# ==================================================================

def main():
    parser = argparse.ArgumentParser(description="Search the derivative's queue depth over arrival orders.")
    parser.add_argument("--clears", choices=("none", "single"), default="single")
    parser.add_argument("--multi-seconds", type=float, default=0.0,
                        help="then sample clears of several channels for this long")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--seconds", type=float, default=1200.0)
    parser.add_argument("--states", type=int, default=20_000_000)
    parser.add_argument("--symbols", type=int, choices=(1, 2, 3), default=3)
    parser.add_argument("--pattern", help="write the densest pattern here")
    parser.add_argument("--replay", help="run a pattern file and print its queue figures")
    args = parser.parse_args()

    if args.replay:
        samples, clears = read_pattern(args.replay)
        issues, history, word, history_counts, word_counts = replay(samples, clears)
        print(f"samples {sum(1 for s in samples if s != NONE)}  clears {len(clears)}  "
              f"outputs {len(issues)}  pipe 1 {sum(1 for i in issues if i[1] == 1)}")
        print(f"history write queue  entries {sum(history.values())}  "
              f"most in a cycle {max(history.values(), default=0)}  depth {max(history_counts)}")
        print(f"frequency-word queue entries {sum(word.values())}  "
              f"most in a cycle {max(word.values(), default=0)}  depth {max(word_counts)}")
        return 0

    results = search(args.clears, args.threads, args.seconds, args.states, args.multi_seconds)
    for key, value in results.items():
        print(f"{key:16s} {value}")

    # Two symbols can end in one cycle only if two outputs issue together
    if not results["closed"]:
        print("search stopped before the reachable states were closed")
        return 1
    print(f"{'largest depth':16s} {0 if results['issues'] <= 1 else 'not bounded by this search'}")

    if args.pattern:
        samples = dense_pattern(args.symbols)
        issues, history, word, history_counts, word_counts = replay(samples, {})
        if any(pipe for _, pipe, _, _ in issues) or max(history.values()) > 1:
            print("the pattern loads pipe 1, its header no longer holds")
            return 1
        write_pattern(args.pattern, samples, issues, history, word, history_counts, word_counts)
        print(f"pattern {args.pattern}: {len(samples)} lines, "
              f"history depth {max(history_counts)}, word depth {max(word_counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
