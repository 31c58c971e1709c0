#!/usr/bin/env python3
"""Checks of the reference model's arithmetic against float and direct forms."""

import math
import os
import random
import sys
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ste_model as model  # noqa: E402

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)


# Log-likelihood

for p, expected in ((0, 0), (128, 32), (192, 64), (254, 224), (255, 255)):
    got = model.log_likelihood(p)
    check(got == expected, "llr(%d) = %d, expected %d" % (p, got, expected))

table = [model.log_likelihood(p) for p in range(256)]
for p in range(255):
    check(table[p] <= table[p + 1], "llr falls from p = %d to %d" % (p, p + 1))

# Mitchell's form from the float exponent and mantissa of u
for p in range(256):
    mantissa, exponent = math.frexp(256 - p)
    octave = exponent - 1 + (2.0 * mantissa - 1.0)
    expected = min(255, math.ceil(32.0 * (8.0 - octave)))
    check(table[p] == expected, "llr(%d) = %d, Mitchell's form gives %d"
          % (p, table[p], expected))

# Mitchell's approximation underestimates log2 u by at most 0.0861 (2.76
# steps of 1/32) and the truncation of f adds less than one step, so llr
# lies above the float value by less than 4.
for p in range(255):
    exact = -32.0 * math.log2(1.0 - p / 256.0)
    check(0.0 <= table[p] - exact < 4.0,
          "llr(%d) = %d is off the float value %.2f" % (p, table[p], exact))

# Normalization

rng = random.Random(11)
check(model.normalize(100, 0, 5000, 0) == 0, "Er = 0 must give p = 0")
check(model.normalize(100, 5000, 0, 0) == 0, "Es = 0 must give p = 0")
check(model.normalize(0, 5000, 5000, 0) == 0, "C = 0 must give p = 0")
check(model.normalize(-4000, 5000, 5000, 0) == 0, "C < 0 must give p = 0")
full = 32 * 2048 * 2048
check(model.shift_count(full) == 13, "h of the full-scale Er")
check(model.normalize(full, full, full, 13) == 255, "full-scale match")
check(model.shift_count(0) == 0 and model.shift_count(32767) == 0
      and model.shift_count(32768) == 1, "h at the 15-bit boundary")

for trial in range(20000):
    energy_ref = rng.randrange(1, 1 << 28)
    energy_search = rng.randrange(1, 1 << 28)
    bound = math.isqrt(energy_ref * energy_search)
    cross = rng.randrange(-bound, bound + 1)
    shift = model.shift_count(energy_ref)
    p = model.normalize(cross, energy_ref, energy_search, shift)
    check(0 <= p <= 255, "p = %d out of range" % p)
    clamped = (energy_search >> shift > 65535
               or not -32768 <= cross >> shift <= 32767)
    if cross <= 0 or clamped or energy_search >> shift < 1024:
        continue
    exact = min(255.0, 256.0 * cross * cross / (energy_ref * energy_search))
    # Shifting by h truncates er, es and c by less than one part in 1024.
    check(abs(p - exact) <= 1.0 + exact * 0.004,
          "p = %d against float %.3f (C %d, Er %d, Es %d)"
          % (p, exact, cross, energy_ref, energy_search))

# Correlation against a direct sum over the three search lines

length = model.line_length(8)
pre = {line: [rng.randrange(-2048, 2048) for _ in range(length)]
       for line in range(4)}
post = {line: [rng.randrange(-2048, 2048) for _ in range(length)]
        for line in range(-1, 5)}
rows = [(0, range(-16, 16)), (-1, range(-8, 8)), (1, range(-8, 8))]
for line in range(4):
    for kernel in range(8):
        energy_ref, cross, energy_search = model.correlate(pre, post, line,
                                                           kernel)
        reference = [float(pre[line][16 * kernel + 16 + j]) for j in range(32)]
        direct = []
        for lateral, offsets in rows:
            for offset in offsets:
                search = [float(post[line + lateral][16 * kernel + 16 + offset
                                                     + j]) for j in range(32)]
                direct.append((sum(r * s for r, s in zip(reference, search)),
                               sum(s * s for s in search)))
        check(energy_ref == sum(r * r for r in reference), "Er differs")
        check([(float(c), float(e)) for c, e in zip(cross, energy_search)]
              == direct, "C or Es differs at line %d kernel %d"
              % (line, kernel))

extreme = {0: [-2048] * length}
extreme_post = {line: [-2048] * length for line in (-1, 0, 1)}
energy_ref, cross, energy_search = model.correlate(extreme, extreme_post, 0, 0)
check(max(cross) == 1 << 27 and energy_ref == 1 << 27,
      "full-scale sums must reach 2^27")

# Fusion

ones = [[[255] * 64 for _ in range(3)] for _ in range(3)]
check(max(model.fuse(ones, 1, 1, 3, 3)) == 4080, "F must reach 4080")
check(max(model.fuse(ones, 0, 0, 3, 3)) == 4 * 255 + 3 * 255 + 3 * 255,
      "corner kernel must have two missing neighbours")
check(max(model.fuse(ones, 1, 1, 0, 0)) == 1020, "zero weights")

# Peak search and subsample fit

flat = [7] * 64
check(model.peak(flat)[:3] == (0, 7, 1), "tie must take the lowest index")
for q in model.ROW_ENDS:
    scores = [0] * 64
    scores[q] = 100
    check(model.peak(scores)[2:4] == (1, 0), "lag %d must set EDGE" % q)

for trial in range(20000):
    centre = rng.randrange(1, 4081)
    minus = rng.randrange(0, centre)
    plus = rng.randrange(0, centre + 1)
    q = rng.choice([q for q in range(64) if q not in model.ROW_ENDS])
    scores = [0] * 64
    scores[q - 1], scores[q], scores[q + 1] = minus, centre, plus
    best, score, edge, frac, displacement, _ = model.peak(scores)
    exact = Fraction(64 * (plus - minus), 2 * centre - minus - plus)
    vertex = (minus - plus) / (2.0 * (minus - 2 * centre + plus))
    check(best == q and edge == 0, "peak position")
    check(frac == math.trunc(exact), "frac must truncate toward zero")
    check(abs(frac - 128.0 * vertex) < 1.0,
          "frac %d against parabola vertex %.3f" % (frac, 128.0 * vertex))
    check(-64 < frac <= 64, "frac %d out of range" % frac)
    check(displacement == 128 * model.lag_info(q)[1] + frac, "d = 128 a + frac")

# Strain against a float least-squares slope

for trial in range(2000):
    displacements = [rng.randrange(-2112, 1985) for _ in range(8)]
    value, valid = model.strain(displacements, 7)
    mean = sum(displacements) / 8.0
    slope = (sum((j - 3.5) * (displacements[j] - mean) for j in range(8))
             / sum((j - 3.5) ** 2 for j in range(8)))
    total = model.strain_sum(displacements, 7)
    check(abs(total / 84.0 - slope) < 1e-9, "S / 84 must be the slope")
    check(valid == 1 and value == math.floor(total / 4), "strain = S >> 2")
    check(-32768 <= value <= 32767, "strain must fit 16 bits")
check(model.strain([0] * 8, 6) == (0, 0), "no strain below kernel 7")

# Result words

for fields in ((127, 127, -1, 1, 1, 1, 4080, -2112, -16384),
               (0, 0, 1, 0, 0, 0, 0, 1984, 16383),
               (5, 9, 0, 1, 0, 0, 1234, -1, -1)):
    words = model.result_words(*fields)
    decoded = model.decode_result(*words)
    check((decoded["line"], decoded["kernel"], decoded["lateral"],
           decoded["strain_valid"], decoded["edge"], decoded["frame_end"],
           decoded["score"], decoded["displacement"], decoded["strain"])
          == fields, "result word round trip of %s" % (fields,))
check(model.result_words(0, 0, -1, 0, 0, 0, 0, 0, 0)[0] == 0x30000,
      "lateral -1 must read 3 in bits 17:16")

# DMA stream

for groups, kernels in ((1, 8), (2, 9)):
    length = model.line_length(kernels)
    pre = {line: [rng.randrange(-2048, 2048) for _ in range(length)]
           for line in range(4 * groups)}
    post = {line: [rng.randrange(-2048, 2048) for _ in range(length)]
            for line in range(-1, 4 * groups + 1)}
    beats = model.frame_beats(groups, kernels, pre, post)
    check(len(beats) == 40 * groups * (kernels + 3), "beat count")
    check([(word >> 68) & 3 for word in beats].count(0)
          == len(beats) - 2, "first and last once each")
    check((beats[0] >> 68) & 3 == 1 and (beats[-1] >> 68) & 3 == 2,
          "first and last positions")
    check([(word >> 64) & 0xF for word in beats[:40]]
          == [tag for tag in range(10) for _ in range(4)], "tag order")
    check(model.frame_lines(groups, kernels, beats) == (pre, post),
          "beats must rebuild the lines")
word = model.pack_beat([-1, 2047, -2048, 0], 9, 0, 0)
check(word == (9 << 64) | 0x0000_F800_07FF_FFFF,
      "sample packing with sign extension")
check(model.unpack_beat(word) == ([-1, 2047, -2048, 0], 9, 0, 0),
      "sample unpacking")

# Lane pass schedule

for lanes in range(6, 11):
    schedule = model.pass_schedule(lanes)
    check(len(schedule) == -(-64 // lanes), "pass count at L = %d" % lanes)
    covered = [q for entry in schedule for q in entry["lags"]]
    check(covered == list(range(64)), "every lag once at L = %d" % lanes)
    for entry in schedule:
        for window in entry["windows"]:
            check(len(window["lanes"]) == window["lanes"][-1]
                  - window["lanes"][0] + 1, "window lanes must be adjacent")
    straddling = any(entry["straddles"] for entry in schedule)
    check(straddling == (16 % lanes != 0),
          "straddling passes at L = %d" % lanes)
check([model.kernel_period(lanes) for lanes in range(6, 11)]
      == [88, 80, 64, 64, 56], "kernel period T")
third = model.pass_schedule(10)[3]
check([(window["row"], window["axial"]) for window in third["windows"]]
      == [(0, [14, 15]), (1, list(range(-8, 0)))],
      "L = 10 pass 3 must hold centre +14, +15 and left -8 to -1")

for message in failures[:20]:
    print("FAIL: " + message)
if failures:
    print("%d checks failed" % len(failures))
    sys.exit(1)
print("all model checks pass")
