#!/usr/bin/env python3
"""Write the SRAM slot tables of the specification (slot_tables.inc.rst)."""

import math
import os
import sys

LANE_COUNTS = range(6, 11)
LAGS = 64
KERNEL = 32
SAMPLES_PER_WORD = 4
ROWS = ((0, 32), (32, 48), (48, 64))

# Tile buffer, per partition kernel time
REFERENCE_WRITES = 4
REFERENCE_READS = 8
SEARCH_WRITES = 12
CATCH_UP_STEPS = 2
PLAN_SEARCH_SLOTS = {6: 254, 10: 166}

# Volume store
WORDS = 8
SKEW_DEPTH = 8
FUSION_CYCLES = 40
OUTPUT_SLACK = 32
BANKS = ("B0", "B1", "B2", "B3", "S0", "S1", "S2", "S3")
FRAMES = ((2, 128), (1, 8), (3, 32))
SCAN_DEPTH = 48
CLASSES = ("first group", "middle group", "group change", "last group",
           "single group", "frame change")


def skew_bank(line):
    return 4 + line


def boundary_bank(line, kernel):
    # Line 2 in B0/B1 and line 3 in B2/B3, kernels alternating within the pair
    return 2 * (line - 2) + kernel % 2


# Tile buffer

def passes(lanes):
    return math.ceil(LAGS / lanes)


def pass_rows(lanes, number):
    first = number * lanes
    last = min(first + lanes, LAGS) - 1
    return [row for row, (low, high) in enumerate(ROWS)
            if first < high and last >= low]


def window_words(lanes):
    samples = KERNEL + lanes - 1
    return math.ceil((samples + SAMPLES_PER_WORD - 1) / SAMPLES_PER_WORD)


def tile_buffer(lanes):
    count = passes(lanes)
    kernel_time = KERNEL * count
    loads = [window_words(lanes) * len(pass_rows(lanes, number))
             for number in range(count)]
    search_reads = sum(loads)
    return {
        "lanes": lanes,
        "passes": count,
        "kernel_time": kernel_time,
        "straddling": [number for number in range(count)
                       if len(pass_rows(lanes, number)) == 2],
        "window_words": window_words(lanes),
        "loads": loads,
        "busiest_pass": max(loads),
        "reference": REFERENCE_WRITES + REFERENCE_READS,
        "reference_catch_up": CATCH_UP_STEPS * REFERENCE_WRITES + REFERENCE_READS,
        "search": SEARCH_WRITES + search_reads,
        "search_catch_up": CATCH_UP_STEPS * SEARCH_WRITES + search_reads,
        "search_reads": search_reads,
        "plan": PLAN_SEARCH_SLOTS.get(lanes),
    }


# Volume store: the frame's vectors and fusions

def vector_copies(frames, key):
    frame, group, line, kernel = key
    groups = frames[frame][0]
    copies = [("S", key)]
    if line >= 2 and group < groups - 1:
        copies.append(("B", key))
    return copies


def fusion_sources(frames, key):
    frame, group, line, kernel = key
    groups, kernels = frames[frame]
    last = group == groups - 1
    own_place = "B" if line == 3 and not last else "S"
    sources = [(own_place, key)]
    if kernel > 0:
        sources.append((own_place, (frame, group, line, kernel - 1)))
    if kernel < kernels - 1:
        sources.append((own_place, (frame, group, line, kernel + 1)))
    if line > 0:
        sources.append((own_place, (frame, group, line - 1, kernel)))
    elif group > 0:
        sources.append(("B", (frame, group - 1, 3, kernel)))
    if line < 3:
        sources.append(("S", (frame, group, line + 1, kernel)))
    elif not last:
        sources.append(("S", (frame, group + 1, 0, kernel)))
    return sources


def fusion_order(frames, key):
    frame, group, line, kernel = key
    if line == 3 and group < frames[frame][0] - 1:
        group += 1
    return frame, group, kernel, line


def copy_bank(copy):
    place, (frame, group, line, kernel) = copy
    if place == "S":
        return skew_bank(line)
    return boundary_bank(line, kernel)


def period_class(frames, accesses):
    keys = set()
    for kind, (frame, group, line, kernel) in accesses:
        # A line 3 outside the last group is fused in the next group's time
        if kind == "R" and line == 3 and group < frames[frame][0] - 1:
            group += 1
        keys.add((frame, group))
    frame_set = {key[0] for key in keys}
    if len(frame_set) > 1:
        return "frame change"
    group_set = keys
    if len(group_set) > 1:
        return "group change"
    frame, group = group_set.pop()
    groups = frames[frame][0]
    if groups == 1:
        return "single group"
    if group == 0:
        return "first group"
    if group == groups - 1:
        return "last group"
    return "middle group"


class Partition:

    def __init__(self, line, kernels, period):
        self.line = line
        self.queue = list(kernels)
        self.finish = line * period + 4 * period
        self.kernel_time = 4 * period
        self.output = None
        self.arrivals = 0
        self.stall = 0


def simulate(lanes, fusion_cycles=FUSION_CYCLES, frames=FRAMES):
    period = 8 * passes(lanes)
    fusions = []
    streams = [[] for _ in range(4)]
    for frame, (groups, kernels) in enumerate(frames):
        for group in range(groups):
            for kernel in range(kernels):
                for line in range(4):
                    streams[line].append((frame, group, line, kernel))
                    fusions.append((frame, group, line, kernel))

    readers = {}
    for fusion in fusions:
        for copy in fusion_sources(frames, fusion):
            readers[copy] = readers.get(copy, 0) + 1
    sent = set(fusions)
    for copy in readers:
        if copy[1] not in sent:
            raise AssertionError("fusion reads a vector never sent: %r" % (copy,))

    partitions = [Partition(line, streams[line], period) for line in range(4)]
    present = {}
    waits = []
    skew_slots = [[None] * SKEW_DEPTH for _ in range(4)]
    boundary = {}
    pending = sorted(fusions, key=lambda key: fusion_order(frames, key))
    engine = None
    log = {bank: {} for bank in BANKS}
    started = []
    finished = []
    cycle = 0
    limit = 4 * period * (len(fusions) // 4 + 64)

    def free(copy):
        return copy is None or readers.get(copy, 0) == 0

    while pending or engine:
        if cycle > limit:
            raise AssertionError("L = %d: volume store deadlock" % lanes)
        busy = {}

        # Lanes hand a finished kernel to the output buffer
        for partition in partitions:
            if partition.output is None and partition.queue and cycle >= partition.finish:
                key = partition.queue.pop(0)
                partition.output = {"key": key, "offered": cycle, "accepted": False, "left": {}}
                partition.finish = cycle + partition.kernel_time

        # Fusion engine, one read a cycle
        if engine is None:
            frame_now = pending[0][0] if pending else None
            for fusion in pending[:SCAN_DEPTH]:
                if fusion[0] != frame_now:
                    break
                if all(copy in present for copy in fusion_sources(frames, fusion)):
                    order = [copy_bank(copy) for word in range(WORDS)
                             for copy in fusion_sources(frames, fusion)]
                    engine = {"key": fusion, "start": cycle, "order": order}
                    waits.append(cycle - max(present[copy] for copy in fusion_sources(frames, fusion)))
                    pending.remove(fusion)
                    started.append((cycle, fusion))
                    break
        if engine is not None:
            step = cycle - engine["start"]
            if step < len(engine["order"]):
                bank = engine["order"][step]
                busy[bank] = ("R", engine["key"])

        # Vector writes take the cycles the fusion leaves free
        for partition in partitions:
            output = partition.output
            if output is None:
                continue
            key = output["key"]
            if not output["accepted"]:
                slot = partition.arrivals % SKEW_DEPTH
                old_skew = skew_slots[partition.line][slot]
                if not free(old_skew and ("S", old_skew)):
                    continue
                copies = vector_copies(frames, key)
                if len(copies) > 1:
                    address = (key[2], key[3])
                    old = boundary.get(address)
                    if not free(old and ("B", old)):
                        continue
                    boundary[address] = key
                skew_slots[partition.line][slot] = key
                partition.arrivals += 1
                output["accepted"] = True

                # The next kernel's first pass refills the output buffer
                late = cycle - output["offered"] - OUTPUT_SLACK
                if late > 0:
                    partition.finish += late
                    partition.stall += late
                output["left"] = {copy: WORDS for copy in copies}
            for copy, words in output["left"].items():
                bank = copy_bank(copy)
                if words and bank not in busy:
                    busy[bank] = ("W", key)
                    output["left"][copy] = words - 1
            if not any(output["left"].values()):
                for copy in output["left"]:
                    present[copy] = cycle + 1
                partition.output = None

        for bank, access in busy.items():
            log[BANKS[bank]][cycle] = access

        if engine is not None and cycle - engine["start"] == fusion_cycles - 1:
            for copy in fusion_sources(frames, engine["key"]):
                readers[copy] -= 1
            finished.append((cycle, engine["key"]))
            engine = None
        cycle += 1

    result = summarize(lanes, period, frames, partitions, log, started, finished, cycle)
    result["wait"] = max(waits)
    return result


def summarize(lanes, period, frames, partitions, log, started, finished, cycles):
    table = {name: {bank: 0 for bank in BANKS} for name in CLASSES}
    reads = {name: 0 for name in CLASSES}
    seen = {name: 0 for name in CLASSES}
    first_period = period * 4
    for start in range(first_period, cycles - period, period):
        counts = {bank: 0 for bank in BANKS}
        keys = set()
        read_count = 0
        for bank in BANKS:
            for cycle in range(start, start + period):
                access = log[bank].get(cycle)
                if access:
                    counts[bank] += 1
                    keys.add(access)
                    read_count += access[0] == "R"
        if not keys:
            continue
        name = period_class(frames, keys)
        seen[name] += 1
        reads[name] = max(reads[name], read_count)
        for bank in BANKS:
            table[name][bank] = max(table[name][bank], counts[bank])

    line_order = {}
    for cycle, key in finished:
        line = key[:3]
        if line_order.get(line, -1) >= key[3]:
            raise AssertionError("L = %d: line %r fused out of order" % (lanes, line))
        line_order[line] = key[3]

    frame_ends = {}
    for cycle, key in finished:
        frame_ends[key[0]] = cycle
    for frame in range(1, len(frames)):
        first = min(cycle for cycle, key in started if key[0] == frame)
        if first < frame_ends[frame - 1]:
            raise AssertionError("L = %d: frames overlap in fusion" % lanes)

    done_cycles = [cycle for cycle, key in finished]
    interval = (done_cycles[-1] - done_cycles[0]) / (len(done_cycles) - 1)
    return {
        "lanes": lanes,
        "period": period,
        "table": table,
        "reads": reads,
        "seen": seen,
        "interval": interval,
        "stall": [partition.stall for partition in partitions],
    }


# Output

def grid(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def render():
    out = [".. Generated by slot_tables.py from its tables of accesses. Edit the generator, not this file.", ""]

    buffers = [tile_buffer(lanes) for lanes in LANE_COUNTS]
    out.append(".. table:: Tile-buffer slots per partition kernel time (4T cycles)")
    out.append("")
    rows = []
    for entry in buffers:
        rows.append((
            entry["lanes"], entry["passes"], entry["kernel_time"],
            ", ".join(str(number) for number in entry["straddling"]) or "none",
            entry["window_words"], entry["busiest_pass"],
            "%d (%d)" % (entry["reference"], entry["reference_catch_up"]),
            entry["search_reads"],
            "%d (%d)" % (entry["search"], entry["search_catch_up"]),
            entry["plan"] or "",
        ))
    out.append(indent(grid(
        ("L", "Passes", "4T", "Straddling passes", "Words a window",
         "Busiest pass", "Reference SRAM", "Search reads", "Search SRAM", "First estimate"),
        rows)))
    out.append("")

    out.append(".. table:: Search-SRAM words loaded for each pass")
    out.append("")
    rows = [(entry["lanes"], " ".join("%2d" % words for words in entry["loads"]))
            for entry in buffers]
    out.append(indent(grid(("L", "Words, pass 0 onwards"), rows)))
    out.append("")

    results = [simulate(lanes) for lanes in LANE_COUNTS]
    slow = [simulate(lanes, fusion_cycles=8 * passes(lanes)) for lanes in LANE_COUNTS]
    out.append(".. table:: Volume-store rate with 40-cycle fusion, and with one fusion per T")
    out.append("")
    rows = []
    for result, one_per_period in zip(results, slow):
        period = result["period"]
        rows.append((
            result["lanes"], period, "%.1f" % (0.8 * period),
            "%.1f" % result["interval"],
            " ".join(str(stall) for stall in result["stall"]),
            result["wait"],
            "%.1f" % one_per_period["interval"],
            sum(one_per_period["stall"]),
        ))
    out.append(indent(grid(
        ("L", "T", "0.8T", "Interval", "Lane stalls, lines 0 to 3", "Longest wait",
         "Interval at T", "Lane stalls at T"),
        rows)))
    out.append("")

    for result in results:
        period = result["period"]
        out.append(".. table:: Volume-store accesses in the busiest period, L = %d, T = %d"
                   % (result["lanes"], period))
        out.append("")
        rows = []
        for name in CLASSES:
            if not result["seen"][name]:
                continue
            counts = result["table"][name]
            rows.append([name] + [counts[bank] for bank in BANKS]
                        + [result["reads"][name], period])
        out.append(indent(grid(["Period"] + list(BANKS) + ["Fusion reads", "T"], rows)))
        out.append("")
        for row in rows:
            if max(row[1:9]) > period or row[9] > period:
                raise AssertionError("L = %d: a bank is over T" % result["lanes"])
    return "\n".join(out)


def indent(text):
    return "\n".join("   " + line if line else line for line in text.split("\n"))


def main():
    target = os.path.join(os.path.dirname(os.path.abspath(__file__)), "slot_tables.inc.rst")
    if len(sys.argv) > 1:
        target = sys.argv[1]
    text = render()
    with open(target, "w") as handle:
        handle.write(text + "\n")


if __name__ == "__main__":
    main()
