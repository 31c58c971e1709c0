#!/usr/bin/env python3
"""Bit-exact reference model of Meshwork-STE, from DMA beats to result words."""

import argparse
import sys

LAGS = 64
KERNEL = 32
STEP = 16
TAGS_PER_STEP = 10
BEATS_PER_LINE = 4
ROW_ENDS = (0, 31, 32, 47, 48, 63)
ROW_NAMES = ("centre", "left", "right")


# Lag table

def lag_info(q):
    """Return (row, axial offset, lateral offset) of lag index q."""
    if q < 32:
        return 0, q - 16, 0
    if q < 48:
        return 1, q - 40, -1
    return 2, q - 56, 1


# Register fields

def frame_register(groups, kernels):
    return ((kernels - 1) << 8) | (groups - 1)


def weights_register(axial, lateral):
    return (lateral << 8) | axial


def decode_frame_register(value):
    groups = (value & 0x1F) + 1
    kernels = max((value >> 8) & 0x7F, 7) + 1
    return groups, kernels


def decode_weights_register(value):
    return value & 0x3, (value >> 8) & 0x3


# DMA stream

def line_length(kernels):
    return STEP * (kernels + 3)


def stream_order(groups, kernels):
    """Yield (tag, kind, line, first sample) for every beat of a frame."""
    for group in range(groups):
        for step in range(kernels + 3):
            for tag in range(TAGS_PER_STEP):
                if tag < 4:
                    kind, line = "pre", 4 * group + tag
                else:
                    kind, line = "post", 4 * group + tag - 5
                for beat in range(BEATS_PER_LINE):
                    yield tag, kind, line, STEP * step + 4 * beat


def pack_beat(samples, tag, first, last):
    data = 0
    for lane, value in enumerate(samples):
        if not -2048 <= value <= 2047:
            raise ValueError("sample %d out of 12-bit range" % value)
        data |= (value & 0xFFFF) << (16 * lane)
    return (int(last) << 69) | (int(first) << 68) | (tag << 64) | data


def unpack_beat(word):
    data = word & ((1 << 64) - 1)
    samples = []
    for lane in range(4):
        field = (data >> (16 * lane)) & 0xFFF
        samples.append(field - 4096 if field & 0x800 else field)
    tag = (word >> 64) & 0xF
    first = (word >> 68) & 1
    last = (word >> 69) & 1
    return samples, tag, first, last


def frame_beats(groups, kernels, pre, post):
    """Beats of one frame; pre and post map line index to a list of samples."""
    order = list(stream_order(groups, kernels))
    beats = []
    for index, (tag, kind, line, start) in enumerate(order):
        source = pre[line] if kind == "pre" else post[line]
        beats.append(pack_beat(source[start:start + 4], tag,
                               index == 0, index == len(order) - 1))
    return beats


def frame_lines(groups, kernels, beats):
    """Rebuild the lines of one frame from its beats, checking tags and flags."""
    order = list(stream_order(groups, kernels))
    if len(beats) != len(order):
        raise ValueError("frame has %d beats, expected %d"
                         % (len(beats), len(order)))
    length = line_length(kernels)
    pre = {line: [None] * length for line in range(4 * groups)}
    post = {line: [None] * length for line in range(-1, 4 * groups + 1)}
    for index, (word, (tag, kind, line, start)) in enumerate(zip(beats, order)):
        samples, beat_tag, first, last = unpack_beat(word)
        if (beat_tag, first, last) != (tag, int(index == 0),
                                       int(index == len(order) - 1)):
            raise ValueError("beat %d: tag or first/last flag does not match "
                             "its position" % index)
        target = pre[line] if kind == "pre" else post[line]
        for lane, value in enumerate(samples):
            # Post lines at group boundaries are sent twice and must agree.
            if target[start + lane] not in (None, value):
                raise ValueError("beat %d: post line %d sample %d differs "
                                 "from its earlier copy"
                                 % (index, line, start + lane))
            target[start + lane] = value
    return pre, post


# Correlation

def correlate(pre, post, line, kernel):
    """Return Er and the lists C[q] and Es[q] of one kernel."""
    base = STEP * (kernel + 1)
    reference = pre[line][base:base + KERNEL]
    energy_ref = sum(value * value for value in reference)
    cross = []
    energy_search = []
    for q in range(LAGS):
        _, axial, lateral = lag_info(q)
        start = base + axial
        search = post[line + lateral][start:start + KERNEL]
        cross.append(sum(r * s for r, s in zip(reference, search)))
        energy_search.append(sum(s * s for s in search))
    return energy_ref, cross, energy_search


# Normalization and log-likelihood

def shift_count(energy_ref):
    return max(0, energy_ref.bit_length() - 15)


def normalize(cross, energy_ref, energy_search, shift):
    er = energy_ref >> shift
    es = min(energy_search >> shift, 65535)
    c = min(max(cross >> shift, -32768), 32767)
    if c <= 0 or er * es == 0:
        return 0
    return min(255, (256 * c * c) // (er * es))


def log_likelihood(p):
    u = 256 - p
    e = u.bit_length() - 1
    f = ((u - (1 << e)) * 32) >> e
    return min(255, 32 * (8 - e) - f)


def kernel_llr(pre, post, line, kernel):
    energy_ref, cross, energy_search = correlate(pre, post, line, kernel)
    shift = shift_count(energy_ref)
    return [log_likelihood(normalize(cross[q], energy_ref, energy_search[q],
                                     shift))
            for q in range(LAGS)]


# Fusion

def fuse(volume, line, kernel, axial, lateral):
    lines = len(volume)
    kernels = len(volume[0])
    zero = [0] * LAGS
    own = volume[line][kernel]
    up = volume[line][kernel - 1] if kernel > 0 else zero
    down = volume[line][kernel + 1] if kernel < kernels - 1 else zero
    left = volume[line - 1][kernel] if line > 0 else zero
    right = volume[line + 1][kernel] if line < lines - 1 else zero
    return [4 * own[q] + axial * (up[q] + down[q])
            + lateral * (left[q] + right[q]) for q in range(LAGS)]


# Peak search and subsample fit

def truncating_divide(numerator, divisor):
    quotient = abs(numerator) // abs(divisor)
    return quotient if (numerator >= 0) == (divisor > 0) else -quotient


def peak(fused):
    """Return (b, score, edge, frac, displacement, lateral offset)."""
    best = 0
    for q in range(1, LAGS):
        if fused[q] > fused[best]:
            best = q
    _, axial, lateral = lag_info(best)
    if best in ROW_ENDS:
        edge = 1
        frac = 0
    else:
        edge = 0
        minus, centre, plus = fused[best - 1], fused[best], fused[best + 1]
        frac = truncating_divide(64 * (plus - minus), 2 * centre - minus - plus)
    return best, fused[best], edge, frac, 128 * axial + frac, lateral


# Strain

def strain_sum(displacements, kernel):
    return sum((2 * j - 7) * displacements[kernel - 7 + j] for j in range(8))


def strain(displacements, kernel):
    if kernel < 7:
        return 0, 0
    return strain_sum(displacements, kernel) >> 2, 1


# Result words

def result_words(line, kernel, lateral, strain_valid, edge, frame_end, score,
                 displacement, strain_value):
    word0 = ((line << 25) | (kernel << 18) | ((lateral & 0x3) << 16)
             | (strain_valid << 15) | (edge << 14) | (frame_end << 13)
             | score)
    word1 = ((displacement & 0xFFFF) << 16) | (strain_value & 0xFFFF)
    return word0, word1


def signed(value, bits):
    return value - (1 << bits) if value & (1 << (bits - 1)) else value


def decode_result(word0, word1):
    return {
        "line": word0 >> 25,
        "kernel": (word0 >> 18) & 0x7F,
        "lateral": signed((word0 >> 16) & 0x3, 2),
        "strain_valid": (word0 >> 15) & 1,
        "edge": (word0 >> 14) & 1,
        "frame_end": (word0 >> 13) & 1,
        "score": word0 & 0xFFF,
        "displacement": signed(word1 >> 16, 16),
        "strain": signed(word1 & 0xFFFF, 16),
    }


# Whole frame

def frame_results(groups, kernels, axial, lateral, pre, post):
    """Results of one frame in order of line and kernel.

    Each result is a dict with the fields of the result words, the peak lag
    b and the words themselves (FRAME_END clear)."""
    lines = 4 * groups
    volume = [[kernel_llr(pre, post, line, kernel) for kernel in range(kernels)]
              for line in range(lines)]
    results = []
    for line in range(lines):
        fused = [fuse(volume, line, kernel, axial, lateral)
                 for kernel in range(kernels)]
        peaks = [peak(scores) for scores in fused]
        displacements = [entry[4] for entry in peaks]
        for kernel, (best, score, edge, frac, displacement,
                     offset) in enumerate(peaks):
            strain_value, strain_valid = strain(displacements, kernel)
            words = result_words(line, kernel, offset, strain_valid, edge, 0,
                                 score, displacement, strain_value)
            results.append({
                "line": line, "kernel": kernel, "lag": best, "score": score,
                "edge": edge, "frac": frac, "displacement": displacement,
                "lateral": offset, "strain": strain_value,
                "strain_valid": strain_valid, "words": words,
                "tie": fused[kernel].count(score) > 1,
            })
    return results


def run_stream(configs, beats):
    """Results of a sequence of frames; configs holds (FRAME, WEIGHTS) values."""
    results = []
    position = 0
    for frame_value, weights_value in configs:
        groups, kernels = decode_frame_register(frame_value)
        axial, lateral = decode_weights_register(weights_value)
        count = 40 * groups * (kernels + 3)
        pre, post = frame_lines(groups, kernels,
                                beats[position:position + count])
        position += count
        results.extend(frame_results(groups, kernels, axial, lateral, pre, post))
    if position != len(beats):
        raise ValueError("%d beats left after the last frame"
                         % (len(beats) - position))
    return results


# Lane pass schedule

def kernel_period(lanes):
    return 8 * -(-LAGS // lanes)


def pass_schedule(lanes):
    """Lane assignment of every pass of one kernel.

    Lags are taken in index order, L to a pass. Each pass returns a dict with
    its lags, the search line of each window and the lanes that use each
    window. A pass straddles two search lines when its lags cross a row end,
    and its later lanes then take the second window."""
    passes = []
    for number in range(-(-LAGS // lanes)):
        lags = list(range(number * lanes, min(LAGS, (number + 1) * lanes)))
        windows = []
        for lane, q in enumerate(lags):
            row, axial, _ = lag_info(q)
            if not windows or windows[-1]["row"] != row:
                windows.append({"row": row, "lanes": [], "axial": []})
            windows[-1]["lanes"].append(lane)
            windows[-1]["axial"].append(axial)
        if len(windows) > 2:
            raise AssertionError("pass %d needs more than two windows" % number)
        passes.append({
            "pass": number,
            "lags": lags,
            "idle": list(range(len(lags), lanes)),
            "windows": windows,
            "straddles": len(windows) == 2,
        })
    return passes


def _span(values):
    return str(values[0]) if len(values) == 1 else "%d to %d" % (values[0],
                                                               values[-1])


def _offset(value):
    return "%+d" % value if value else "0"


def _signed_span(values):
    if len(values) == 1:
        return _offset(values[0])
    return "%s to %s" % (_offset(values[0]), _offset(values[-1]))


def schedule_table():
    rows = []
    header = ("L", "T", "Pass", "Lags", "Window 1 (lanes: line, offsets)",
              "Window 2 (lanes: line, offsets)", "Idle lanes")
    for lanes in range(6, 11):
        for entry in pass_schedule(lanes):
            cells = []
            for window in entry["windows"]:
                cells.append("%s: %s, %s" % (_span(window["lanes"]),
                                             ROW_NAMES[window["row"]],
                                             _signed_span(window["axial"])))
            rows.append((str(lanes), str(kernel_period(lanes)),
                         str(entry["pass"]), _span(entry["lags"]), cells[0],
                         cells[1] if len(cells) > 1 else "",
                         _span(entry["idle"]) if entry["idle"] else ""))
    widths = [max(len(row[column]) for row in rows + [header])
              for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths))
             .rstrip() for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    summary = ["", "L  Passes  Straddling passes  T = 8 ceil(64/L)"]
    for lanes in range(6, 11):
        schedule = pass_schedule(lanes)
        straddling = [str(entry["pass"]) for entry in schedule
                      if entry["straddles"]]
        summary.append("%-2d %-7d %-18s %d" % (lanes, len(schedule),
                                              ", ".join(straddling) or "none",
                                              kernel_period(lanes)))
    return "\n".join(lines + summary)


# Case files

def read_hex(path):
    words = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def check_case(prefix):
    config = read_hex(prefix + ".cfg.hex")
    frames = config[0]
    if len(config) != 1 + 2 * frames:
        raise ValueError("%s.cfg.hex: %d words for %d frames"
                         % (prefix, len(config), frames))
    configs = [(config[1 + 2 * n], config[2 + 2 * n]) for n in range(frames)]
    beats = read_hex(prefix + ".rf.hex")
    expected = read_hex(prefix + ".res.hex")
    got = [(entry["words"][0] << 32) | entry["words"][1]
           for entry in run_stream(configs, beats)]
    if got != expected:
        mismatches = sum(1 for a, b in zip(got, expected) if a != b)
        mismatches += abs(len(got) - len(expected))
        print("%s: %d of %d results differ" % (prefix, mismatches,
                                               len(expected)))
        return False
    print("%s: %d beats, %d results match" % (prefix, len(beats), len(got)))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--schedule", action="store_true",
                        help="print the lane pass schedule for L = 6 to 10")
    parser.add_argument("--check", nargs="+", metavar="PREFIX",
                        help="recompute case files (tests/cases/NAME) from "
                             "their beats and compare the results")
    args = parser.parse_args()
    if args.schedule:
        print(schedule_table())
    if args.check:
        if not all([check_case(prefix) for prefix in args.check]):
            return 1
    if not args.schedule and not args.check:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
