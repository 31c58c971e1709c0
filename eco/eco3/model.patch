diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -3,6 +3,7 @@
 
 import argparse
 import filecmp
+import itertools
 import math
 import os
 import random
@@ -327,6 +328,245 @@
     return speckle_frame(rng, 1, 8, {})
 
 
+# Reference-energy floor
+
+FLOOR_TARGETS = {
+    # line: (kernel, Er) pairs, two kernels apart so that no two share a sample
+    0: ((1, 1023), (3, 1024), (5, 700), (7, 2600), (9, 5000), (11, 8700),
+        (13, 16900), (15, 1023)),
+    1: ((1, 32767), (3, 32768), (5, 1023), (7, 1024), (9, 300), (11, 3000),
+        (13, 1023), (15, 32768)),
+    2: ((1, 1024), (3, 1023), (5, 32768), (7, 32767), (9, 2048), (11, 4096),
+        (13, 8192), (15, 16384)),
+    3: ((1, 500), (3, 1023), (5, 1024), (7, 3071), (9, 5119), (11, 9215),
+        (13, 17407), (15, 32767)),
+}
+
+
+def kernel_energy(values, kernel):
+    base = model.STEP * (kernel + 1)
+    return sum(value * value for value in values[base:base + model.KERNEL])
+
+
+def set_energy(values, kernel, target):
+    """Move the four largest samples of a kernel's reference by a few steps
+    each so that its Er is exactly target, by a sum of four squares."""
+    base = model.STEP * (kernel + 1)
+    window = range(base, base + model.KERNEL)
+    picks = sorted(window, key=lambda n: (-abs(values[n]), n))[:4]
+    remainder = target - kernel_energy(values, kernel) + sum(
+        values[n] * values[n] for n in picks)
+    if remainder < 0:
+        raise ValueError("kernel %d is too loud for Er = %d" % (kernel, target))
+    old = [abs(values[n]) for n in picks]
+    best = None
+    for reach in (4, 8, 16, 32):
+        for a in range(max(0, old[0] - reach), old[0] + reach + 1):
+            for b in range(max(0, old[1] - reach), old[1] + reach + 1):
+                for c in range(max(0, old[2] - reach), old[2] + reach + 1):
+                    left = remainder - a * a - b * b - c * c
+                    if left < 0:
+                        break
+                    d = math.isqrt(left)
+                    if d * d != left:
+                        continue
+                    cost = (abs(a - old[0]) + abs(b - old[1]) + abs(c - old[2])
+                            + abs(d - old[3]))
+                    if best is None or cost < best[0]:
+                        best = (cost, (a, b, c, d))
+        if best is not None:
+            break
+    if best is None:
+        raise ValueError("no four squares give Er = %d" % target)
+    for n, size in zip(picks, best[1]):
+        values[n] = -size if values[n] < 0 else size
+    if kernel_energy(values, kernel) != target:
+        raise AssertionError("Er of kernel %d missed %d" % (kernel, target))
+
+
+def floor_gains(line):
+    """Amplitude of each 16-sample step of a line, from the Er wanted of the
+    kernel that reads it. The other steps take a middle level."""
+    gains = {}
+    for kernel, target in FLOOR_TARGETS[line]:
+        for step in (kernel + 1, kernel + 2):
+            gains[step] = (target / model.KERNEL) ** 0.5
+    return gains
+
+
+def floor_frame(rng):
+    """Frame of G = 1, K = 16 whose echoes are scaled step by step so that
+    chosen kernels reach an exact Er, on both sides of the floor of 1024 and
+    of the 15-bit boundary of h, and with one bit of er[14:10] alone set."""
+    kernels = 16
+    length = model.line_length(kernels)
+    tissue = Speckle(rng, length)
+
+    def scaled(values, gains):
+        # each step at unit power, times its amplitude
+        result = []
+        for start in range(0, len(values), model.STEP):
+            step = values[start:start + model.STEP]
+            power = sum(value * value for value in step) / len(step)
+            gain = gains.get(start // model.STEP, 12.0) / power ** 0.5
+            result += [value * gain for value in step]
+        return result
+
+    def displacement(depth):
+        return 2.2 - 0.01 * depth
+
+    gains = {line: floor_gains(line) for line in range(4)}
+    gains[-1] = gains[0]
+    gains[4] = gains[3]
+    pre = {}
+    for line in range(4):
+        pre[line] = quantize(scaled(tissue.beam(line), gains[line]))
+        for kernel, target in FLOOR_TARGETS[line]:
+            set_energy(pre[line], kernel, target)
+    post = {line: quantize(scaled(tissue.beam(line, displacement), gains[line]))
+            for line in range(-1, 5)}
+    return pre, post
+
+
+SHADOW_FIRST = 112
+SHADOW_LAST = 207
+
+
+def shadow_frame(rng):
+    """Frame of G = 1, K = 16 of speckle with samples 112 to 207 of every line
+    replaced by noise of 5 LSB, as behind a strong reflector. Kernels 6 to 10
+    read the noise alone and mostly lie below the floor, so some results have
+    an all-zero fused vector, and kernels 11 to 15 are tissue again."""
+    pre, post = speckle_frame(rng, 1, 16, {})
+    for values in list(pre.values()) + list(post.values()):
+        for n in range(SHADOW_FIRST, SHADOW_LAST + 1):
+            values[n] = quantize([noise(rng, 5.0)])[0]
+    return pre, post
+
+
+def faint_frame(rng, reference_gain, search_top, search_fall):
+    """Frame of G = 1, K = 16 whose post lines are scaled down along the line,
+    from 1/search_top at its top by a factor of search_fall to its bottom.
+    With loud references, h > 0 and es = Es >> h runs down to 0, where the
+    cross sum can still leave c > 0 and p must be 0. With references at
+    1/16, h = 0 and es is small, so that the low bits of er es decide the
+    last quotient bit."""
+    kernels = 16
+    length = model.line_length(kernels)
+    tissue = Speckle(rng, length)
+
+    def displacement(depth):
+        return 1.4 + 0.008 * depth
+
+    def scale(depth):
+        return reference_gain / (search_top * search_fall ** (depth / length))
+
+    pre = {line: quantize([value * reference_gain
+                           for value in tissue.beam(line)])
+           for line in range(4)}
+    post = {}
+    for line in range(-1, 5):
+        values = tissue.beam(line, displacement)
+        post[line] = quantize([value * scale(n) for n, value in
+                               enumerate(values)])
+    return pre, post
+
+
+def short_of_step(cross, energy_ref, energy_search):
+    """True where p would be one step higher, with a new llr, if er es were
+    smaller by 4, and bit 2 of er es is set, so that the quotient turns on
+    the low bits of the divisor."""
+    shift = model.shift_count(energy_ref)
+    er = energy_ref >> shift
+    es = min(energy_search >> shift, 65535)
+    c = min(max(cross >> shift, -32768), 32767)
+    divisor = er * es
+    if c <= 0 or divisor <= 4 or not divisor & 4:
+        return False
+    p = model.normalize(cross, energy_ref, energy_search, shift)
+    closer = min(255, (256 * c * c) // (divisor - 4))
+    return (closer > p and model.log_likelihood(closer)
+            != model.log_likelihood(p))
+
+
+def nudges_to_step(reference, search):
+    """Moves of one or two samples of search, by up to 8 each, that leave the
+    lag of reference and search short of a step, smallest first."""
+    energy_ref = sum(value * value for value in reference)
+    cross = sum(r * v for r, v in zip(reference, search))
+    energy_search = sum(value * value for value in search)
+    moves = [((j, sign * size),) for j in range(len(search))
+             for size in range(1, 9) for sign in (1, -1)]
+    moves += [pair for pair in itertools.combinations(
+        [move for (move,) in moves], 2) if pair[0][0] != pair[1][0]]
+    found = []
+    for chosen in moves:
+        new_cross = cross + sum(step * reference[j] for j, step in chosen)
+        new_energy = energy_search + sum(2 * step * search[j] + step * step
+                                         for j, step in chosen)
+        if short_of_step(new_cross, energy_ref, new_energy):
+            found.append((sum(abs(step) for _, step in chosen), chosen))
+    return [chosen for _, chosen in sorted(found)]
+
+
+def dim_frame(rng):
+    """The faint frame with references at 1/16. At the peak lag of one kernel
+    on each line, the first from kernel 4 on where it works, one or two
+    search samples are moved by a few steps so that the lag is short of a
+    step of p by less than er es less 4 would reach, and the peak stays."""
+    pre, post = faint_frame(rng, 1.0 / 16.0, 4.0, 10.0)
+    results = model.frame_results(1, 16, 2, 1, pre, post)
+    for line in range(4):
+        done = False
+        for kernel in range(4, 16):
+            index = 16 * line + kernel
+            lag = results[index]["lag"]
+            _, axial, lateral = model.lag_info(lag)
+            base = model.STEP * (kernel + 1)
+            reference = pre[line][base:base + model.KERNEL]
+            search = post[line + lateral]
+            start = base + axial
+            window = search[start:start + model.KERNEL]
+            for moves in nudges_to_step(reference, window)[:8]:
+                for j, step in moves:
+                    search[start + j] += step
+                if (model.frame_results(1, 16, 2, 1, pre, post)[index]["lag"]
+                        == lag):
+                    done = True
+                    break
+                for j, step in moves:
+                    search[start + j] -= step
+            if done:
+                break
+        if not done:
+            raise ValueError("no lag short of a step on line %d" % line)
+    return pre, post
+
+
+def silent_frame(rng):
+    """Frame of G = 1, K = 16 of echoes so weak that every kernel's Er lies
+    below the floor, whose search lines still follow the tissue."""
+    kernels = 16
+    length = model.line_length(kernels)
+    tissue = Speckle(rng, length)
+
+    def faint(values):
+        return quantize([value / 150.0 for value in values])
+
+    def displacement(depth):
+        return 3.0 - 0.01 * depth
+
+    pre = {line: faint(tissue.beam(line)) for line in range(4)}
+    post = {line: faint(tissue.beam(line, displacement))
+            for line in range(-1, 5)}
+    for line in range(4):
+        for kernel in range(kernels):
+            if kernel_energy(pre[line], kernel) >= model.ENERGY_FLOOR:
+                raise ValueError("line %d kernel %d of the silent frame "
+                                 "reaches the floor" % (line, kernel))
+    return pre, post
+
+
 # Cases
 
 CASES = [
@@ -345,13 +585,20 @@
                          (2, 16, 2, 1, "speckle", 0x1F4),
                          (1, 16, 2, 1, "offset", 0x8F7),
                          (1, 8, 2, 1, "speckle", 0)]),
+    ("floor", 1010, [(1, 16, 2, 1, "floor")]),
+    ("shadow", 1011, [(1, 16, 2, 1, "shadow", 0x1FE)]),
+    ("silent", 1012, [(1, 16, 2, 1, "silent", 0x001)]),
+    ("faint", 1013, [(1, 16, 2, 1, "faint"), (1, 16, 2, 1, "dim")]),
 ]
 
 
 def check_threshold(minimum_score, results):
     """A nonzero threshold must split its frame and equal one of its scores,
-    so that LOW_SCORE is seen both ways and right at the boundary."""
+    so that LOW_SCORE is seen both ways and right at the boundary. A frame
+    below the floor has no score above 0 and takes any threshold."""
     scores = [entry["score"] for entry in results]
+    if minimum_score and max(scores) == 0:
+        return
     if minimum_score and not (min(scores) < minimum_score <= max(scores)
                               and minimum_score in scores):
         raise ValueError("threshold %d does not split scores %d to %d at one "
@@ -373,6 +620,16 @@
             pre, post = quiet_frame(rng)
         elif kind == "offset":
             pre, post = offset_frame(rng)
+        elif kind == "floor":
+            pre, post = floor_frame(rng)
+        elif kind == "shadow":
+            pre, post = shadow_frame(rng)
+        elif kind == "silent":
+            pre, post = silent_frame(rng)
+        elif kind == "faint":
+            pre, post = faint_frame(rng, 1.0, 12.0, 50.0)
+        elif kind == "dim":
+            pre, post = dim_frame(rng)
         else:
             shifts = {}
             if groups > 1:
diff -ruN a/model/ste_model.py b/model/ste_model.py
--- a/model/ste_model.py
+++ b/model/ste_model.py
@@ -11,6 +11,7 @@
 BEATS_PER_LINE = 4
 ROW_ENDS = (0, 31, 32, 47, 48, 63)
 ROW_NAMES = ("centre", "left", "right")
+ENERGY_FLOOR = 1024
 
 
 # Lag table
@@ -153,7 +154,7 @@
     er = energy_ref >> shift
     es = min(energy_search >> shift, 65535)
     c = min(max(cross >> shift, -32768), 32767)
-    if c <= 0 or er * es == 0:
+    if c <= 0 or er * es == 0 or energy_ref < ENERGY_FLOOR:
         return 0
     return min(255, (256 * c * c) // (er * es))
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -51,6 +51,12 @@
 check(model.normalize(100, 5000, 0, 0) == 0, "Es = 0 must give p = 0")
 check(model.normalize(0, 5000, 5000, 0) == 0, "C = 0 must give p = 0")
 check(model.normalize(-4000, 5000, 5000, 0) == 0, "C < 0 must give p = 0")
+check(model.normalize(640, 1023, 1600, 0) == 0, "Er = 1023 must give p = 0")
+check(model.normalize(640, 1024, 1600, 0) == 64, "Er = 1024 must keep p")
+check(model.normalize(1, 1, 1, 0) == 0, "Er = 1 must give p = 0")
+check(model.normalize(32767, 32767, 32767, 0) == 255
+      and model.normalize(32768, 32768, 32768, 1) == 255,
+      "Er at the 15-bit boundary is above the floor")
 full = 32 * 2048 * 2048
 check(model.shift_count(full) == 13, "h of the full-scale Er")
 check(model.normalize(full, full, full, 13) == 255, "full-scale match")
@@ -67,7 +73,8 @@
     check(0 <= p <= 255, "p = %d out of range" % p)
     clamped = (energy_search >> shift > 65535
                or not -32768 <= cross >> shift <= 32767)
-    if cross <= 0 or clamped or energy_search >> shift < 1024:
+    if (cross <= 0 or clamped or energy_search >> shift < 1024
+            or energy_ref < model.ENERGY_FLOOR):
         continue
     exact = min(255.0, 256.0 * cross * cross / (energy_ref * energy_search))
     # Shifting by h truncates er, es and c by less than one part in 1024.
