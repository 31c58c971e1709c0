diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-25 20:41:04.890524316 +0000
+++ b/model/README.rst	2026-12-25 21:11:47.160071283 +0000
@@ -3,17 +3,18 @@
 
 ``ste_model.py`` is the bit-exact model of Meshwork-STE as the interface
 specification defines it. It takes the DMA beats of a frame with the frame's
-``FRAME`` and ``WEIGHTS`` values, rebuilds the pre- and post-compression lines
-from the stream order and tags, and computes every kernel's correlation sums,
-normalization, Mitchell log-likelihoods, fusion, peak search, subsample fit,
-displacement and strain in integer arithmetic. Results are the two 32-bit
-result words of each kernel. It needs Python 3 and its standard library only.
+``FRAME``, ``WEIGHTS`` and ``SCORE_THRESHOLD`` values, rebuilds the pre- and
+post-compression lines from the stream order and tags, and computes every
+kernel's correlation sums, normalization, Mitchell log-likelihoods, fusion,
+peak search, subsample fit, displacement, strain and ``LOW_SCORE`` in integer
+arithmetic. Results are the two 32-bit result words of each kernel. It needs
+Python 3 and its standard library only.
 
 The model does not cover timing, backpressure, resets or the AXI registers
-beyond the decoding of ``FRAME`` and ``WEIGHTS``. Those are checked by the
-testbench against the specification directly. ``FRAME_END`` is always 0 in the
-model's words, because the order of results within a frame is free and only
-the block knows which one leaves last.
+beyond the decoding of ``FRAME``, ``WEIGHTS`` and ``SCORE_THRESHOLD``. Those
+are checked by the testbench against the specification directly.
+``FRAME_END`` is always 0 in the model's words, because the order of results
+within a frame is free and only the block knows which one leaves last.
 
 Running
 -------
@@ -41,7 +42,9 @@
    * - File
      - Words
    * - ``NAME.cfg.hex``
-     - Number of frames, then ``FRAME`` and ``WEIGHTS`` of each frame (8 digits)
+     - Number of frames, then ``FRAME`` and ``WEIGHTS`` of each frame (8
+       digits), followed by the frame's ``SCORE_THRESHOLD`` in cases that set
+       one
    * - ``NAME.rf.hex``
      - One DMA beat a line, 18 digits: bit 69 ``rf_in_last``, bit 68
        ``rf_in_first``, bits 67:64 ``rf_in_line``, bits 63:0 ``rf_in_data``
@@ -71,6 +74,9 @@
    * - ``short``
      - (1, 8, 2, 1)
      - Reset and register tests; ``WEIGHTS`` is at its reset value
+   * - ``threshold``
+     - 2 x (2, 16, 2, 1), (1, 16, 2, 1), (1, 8, 2, 1)
+     - ``SCORE_THRESHOLD`` of 0x301, 0x1F4, 0x8F7 and 0 by frame
 
 Except in ``edges``, the data is band-limited speckle: random scatterers
 convolved with a short pulse (0.22 cycles a sample), an amplitude near 400 rms,
@@ -92,6 +98,17 @@
 shifts, which give fits of both signs. The lateral weight is 0 so that the
 ties survive fusion.
 
+The ``threshold`` case is written for a testbench that sets the first
+threshold before the first frame and each later one while the frame before it
+streams in. Every nonzero threshold equals the peak score of at least one
+result of its frame and lies between the frame's lowest and highest scores, so
+``LOW_SCORE`` is seen set, clear and at the boundary. The generator refuses a
+threshold that does not. The third frame is built like ``offset``, with scores
+from 1785 to 2550, so that its threshold uses bit 11. The last frame returns
+to 0 and has no ``LOW_SCORE`` result. Of the 352 results, 83, 31, 8 and 0 by
+frame have ``LOW_SCORE``. Used on the frame before its own, each threshold
+would change 50, 97 and 8 results of that frame.
+
 Case summary
 ------------
 
@@ -151,6 +168,14 @@
      - 10 / 6 / 16
      - 0
      - -367
+   * - threshold
+     - 4240
+     - 352
+     - 297 / 0 / 55
+     - 0
+     - 138 / 97 / 117
+     - 0
+     - -414
 
 A strain of 1% gives about -430, since ``strain`` is ``S / 4`` and ``S`` is
 172032 times the strain. In ``edges``, 64 lags have ``Er = 0``, 32 have
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-25 20:41:04.890574570 +0000
+++ b/model/gen_cases.py	2026-12-25 20:52:53.531944633 +0000
@@ -330,7 +330,8 @@
 # Cases
 
 CASES = [
-    # name, seed, frames as (G, K, wa, wl, kind)
+    # name, seed, frames as (G, K, wa, wl, kind) or (G, K, wa, wl, kind,
+    # SCORE_THRESHOLD)
     ("workload", 1001, [(2, 16, 2, 1, "speckle")] * 4),
     ("frames", 1002, [(1, 8, 2, 1, "speckle"), (3, 9, 3, 0, "speckle"),
                       (1, 12, 0, 3, "speckle")]),
@@ -340,16 +341,30 @@
     ("saturation", 1006, [(1, 16, 2, 1, "saturation")]),
     ("quiet", 1007, [(1, 16, 2, 1, "quiet")]),
     ("offset", 1008, [(1, 16, 2, 1, "offset")]),
+    ("threshold", 1009, [(2, 16, 2, 1, "speckle", 0x301),
+                         (2, 16, 2, 1, "speckle", 0x1F4),
+                         (1, 16, 2, 1, "offset", 0x8F7),
+                         (1, 8, 2, 1, "speckle", 0)]),
 ]
 
 
+def check_threshold(minimum_score, results):
+    """A nonzero threshold must split its frame and equal one of its scores,
+    so that LOW_SCORE is seen both ways and right at the boundary."""
+    scores = [entry["score"] for entry in results]
+    if minimum_score and not (min(scores) < minimum_score <= max(scores)
+                              and minimum_score in scores):
+        raise ValueError("threshold %d does not split scores %d to %d at one "
+                         "of them" % (minimum_score, min(scores), max(scores)))
+
+
 def build_case(seed, frames):
     rng = random.Random(seed)
     configs = []
     beats = []
     results = []
     lines = []
-    for groups, kernels, axial, lateral, kind in frames:
+    for groups, kernels, axial, lateral, kind, *threshold in frames:
         if kind == "edges":
             pre, post = edges_frame(rng)
         elif kind == "saturation":
@@ -364,13 +379,17 @@
                 shifts = lateral_band(rng, groups)
             pre, post = speckle_frame(rng, groups, kernels, shifts)
         configs.append((model.frame_register(groups, kernels),
-                        model.weights_register(axial, lateral)))
+                        model.weights_register(axial, lateral), *threshold))
         frame = model.frame_beats(groups, kernels, pre, post)
         beats.extend(frame)
         # Results come from the beats, as the block sees them.
         rebuilt_pre, rebuilt_post = model.frame_lines(groups, kernels, frame)
-        results.extend(model.frame_results(groups, kernels, axial, lateral,
-                                           rebuilt_pre, rebuilt_post))
+        minimum_score = threshold[0] if threshold else 0
+        frame_results = model.frame_results(groups, kernels, axial, lateral,
+                                            rebuilt_pre, rebuilt_post,
+                                            minimum_score)
+        check_threshold(minimum_score, frame_results)
+        results.extend(frame_results)
         lines.append((groups, kernels, rebuilt_pre, rebuilt_post))
     return configs, beats, results, lines
 
@@ -383,9 +402,13 @@
 
 
 def write_case(directory, name, configs, beats, results):
+    # SCORE_THRESHOLD is a third word of each frame only in cases that set it
+    if len(set(len(values) for values in configs)) != 1:
+        raise ValueError("%s: a threshold is needed for every frame or none"
+                         % name)
     config_words = [len(configs)]
-    for frame_value, weights_value in configs:
-        config_words += [frame_value, weights_value]
+    for values in configs:
+        config_words += list(values)
     write_words(os.path.join(directory, name + ".cfg.hex"), config_words, 8)
     write_words(os.path.join(directory, name + ".rf.hex"), beats, 18)
     write_words(os.path.join(directory, name + ".res.hex"),
@@ -433,6 +456,7 @@
         else:
             fits["zero"] += 1
     ties = sum(entry["tie"] for entry in results)
+    low = sum(entry["low_score"] for entry in results)
     strain_values = [entry["strain"] for entry in results
                      if entry["strain_valid"]]
     record = {
@@ -445,6 +469,7 @@
         "edge": sum(entry["edge"] for entry in results),
         "fits": fits,
         "ties": ties,
+        "low": low,
         "strain": (min(strain_values), sorted(strain_values)[
             len(strain_values) // 2], max(strain_values))
         if strain_values else (0, 0, 0),
@@ -455,10 +480,11 @@
 
 def print_table(records):
     print("Case      Frames  Beats  Results  Centre  Left  Right  EDGE  "
-          "Row ends (0,31,32,47,48,63)  Fits +/0/-  Ties  "
+          "Row ends (0,31,32,47,48,63)  Fits +/0/-  Ties  Low   "
           "Strain min/median/max")
     for record in records:
-        print("%-9s %-7d %-6d %-8d %-7d %-5d %-6d %-5d %-28s %-11s %-5d %d/%d/%d"
+        print("%-9s %-7d %-6d %-8d %-7d %-5d %-6d %-5d %-28s %-11s %-5d %-5d "
+              "%d/%d/%d"
               % (record["name"], record["frames"], record["beats"],
                  record["results"], record["rows"][0], record["rows"][1],
                  record["rows"][2], record["edge"],
@@ -466,7 +492,7 @@
                  "%d/%d/%d" % (record["fits"]["positive"],
                                record["fits"]["zero"],
                                record["fits"]["negative"]),
-                 record["ties"], *record["strain"]))
+                 record["ties"], record["low"], *record["strain"]))
     print()
     print("Case      Lags: Er=0  Es=0  c<=0   p=255  c clamped  es clamped  "
           "max |C|")
diff -ruN a/model/ste_model.py b/model/ste_model.py
--- a/model/ste_model.py	2026-12-25 20:41:04.890619444 +0000
+++ b/model/ste_model.py	2026-12-25 20:50:52.332676660 +0000
@@ -44,6 +44,10 @@
     return value & 0x3, (value >> 8) & 0x3
 
 
+def decode_threshold_register(value):
+    return value & 0xFFF
+
+
 # DMA stream
 
 def line_length(kernels):
@@ -223,10 +227,10 @@
 # Result words
 
 def result_words(line, kernel, lateral, strain_valid, edge, frame_end, score,
-                 displacement, strain_value):
+                 displacement, strain_value, low_score=0):
     word0 = ((line << 25) | (kernel << 18) | ((lateral & 0x3) << 16)
              | (strain_valid << 15) | (edge << 14) | (frame_end << 13)
-             | score)
+             | (low_score << 12) | score)
     word1 = ((displacement & 0xFFFF) << 16) | (strain_value & 0xFFFF)
     return word0, word1
 
@@ -243,6 +247,7 @@
         "strain_valid": (word0 >> 15) & 1,
         "edge": (word0 >> 14) & 1,
         "frame_end": (word0 >> 13) & 1,
+        "low_score": (word0 >> 12) & 1,
         "score": word0 & 0xFFF,
         "displacement": signed(word1 >> 16, 16),
         "strain": signed(word1 & 0xFFFF, 16),
@@ -251,11 +256,12 @@
 
 # Whole frame
 
-def frame_results(groups, kernels, axial, lateral, pre, post):
+def frame_results(groups, kernels, axial, lateral, pre, post, minimum_score=0):
     """Results of one frame in order of line and kernel.
 
     Each result is a dict with the fields of the result words, the peak lag
-    b and the words themselves (FRAME_END clear)."""
+    b and the words themselves (FRAME_END clear). A result whose peak score
+    is below minimum_score has LOW_SCORE set."""
     lines = 4 * groups
     volume = [[kernel_llr(pre, post, line, kernel) for kernel in range(kernels)]
               for line in range(lines)]
@@ -268,10 +274,12 @@
         for kernel, (best, score, edge, frac, displacement,
                      offset) in enumerate(peaks):
             strain_value, strain_valid = strain(displacements, kernel)
+            low_score = int(score < minimum_score)
             words = result_words(line, kernel, offset, strain_valid, edge, 0,
-                                 score, displacement, strain_value)
+                                 score, displacement, strain_value, low_score)
             results.append({
                 "line": line, "kernel": kernel, "lag": best, "score": score,
+                "low_score": low_score,
                 "edge": edge, "frac": frac, "displacement": displacement,
                 "lateral": offset, "strain": strain_value,
                 "strain_valid": strain_valid, "words": words,
@@ -281,17 +289,23 @@
 
 
 def run_stream(configs, beats):
-    """Results of a sequence of frames; configs holds (FRAME, WEIGHTS) values."""
+    """Results of a sequence of frames.
+
+    configs holds the FRAME and WEIGHTS values of each frame, and its
+    SCORE_THRESHOLD as a third value where the frame has one."""
     results = []
     position = 0
-    for frame_value, weights_value in configs:
-        groups, kernels = decode_frame_register(frame_value)
-        axial, lateral = decode_weights_register(weights_value)
+    for values in configs:
+        groups, kernels = decode_frame_register(values[0])
+        axial, lateral = decode_weights_register(values[1])
+        minimum_score = (decode_threshold_register(values[2])
+                         if len(values) > 2 else 0)
         count = 40 * groups * (kernels + 3)
         pre, post = frame_lines(groups, kernels,
                                 beats[position:position + count])
         position += count
-        results.extend(frame_results(groups, kernels, axial, lateral, pre, post))
+        results.extend(frame_results(groups, kernels, axial, lateral, pre, post,
+                                     minimum_score))
     if position != len(beats):
         raise ValueError("%d beats left after the last frame"
                          % (len(beats) - position))
@@ -391,13 +405,21 @@
     return words
 
 
+def case_configs(words):
+    """Per-frame register values of a .cfg.hex file, two or three a frame."""
+    frames = words[0]
+    for size in (2, 3):
+        if frames > 0 and len(words) == 1 + size * frames:
+            return [tuple(words[1 + size * n:1 + size * (n + 1)])
+                    for n in range(frames)]
+    raise ValueError("%d words for %d frames" % (len(words), frames))
+
+
 def check_case(prefix):
-    config = read_hex(prefix + ".cfg.hex")
-    frames = config[0]
-    if len(config) != 1 + 2 * frames:
-        raise ValueError("%s.cfg.hex: %d words for %d frames"
-                         % (prefix, len(config), frames))
-    configs = [(config[1 + 2 * n], config[2 + 2 * n]) for n in range(frames)]
+    try:
+        configs = case_configs(read_hex(prefix + ".cfg.hex"))
+    except ValueError as error:
+        raise ValueError("%s.cfg.hex: %s" % (prefix, error))
     beats = read_hex(prefix + ".rf.hex")
     expected = read_hex(prefix + ".res.hex")
     got = [(entry["words"][0] << 32) | entry["words"][1]
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-25 20:41:04.890663596 +0000
+++ b/model/test_model.py	2026-12-25 20:55:48.659893450 +0000
@@ -167,6 +167,62 @@
           == fields, "result word round trip of %s" % (fields,))
 check(model.result_words(0, 0, -1, 0, 0, 0, 0, 0, 0)[0] == 0x30000,
       "lateral -1 must read 3 in bits 17:16")
+check(model.result_words(0, 0, 0, 0, 0, 0, 0xFFF, 0, 0, 1)[0] == 0x1FFF,
+      "LOW_SCORE must sit in bit 12 beside the score")
+check(model.decode_result(*model.result_words(3, 4, 1, 1, 0, 1, 17, 5, 6, 1))
+      ["low_score"] == 1, "LOW_SCORE round trip")
+
+# Score threshold
+
+check(model.decode_threshold_register(0xFFFFF8F7) == 0x8F7,
+      "SCORE_THRESHOLD keeps bits 11:0 only")
+check(model.case_configs([2, 0x700, 0x102, 0xF01, 0x201])
+      == [(0x700, 0x102), (0xF01, 0x201)], "two words a frame")
+check(model.case_configs([2, 0x700, 0x102, 0x5, 0xF01, 0x201, 0x0])
+      == [(0x700, 0x102, 0x5), (0xF01, 0x201, 0x0)], "three words a frame")
+for words in ([2, 0x700, 0x102, 0x5], [0], [1, 0x700, 0x102, 0x5, 0x6]):
+    try:
+        model.case_configs(words)
+        check(False, "%d config words for %d frames must be refused"
+              % (len(words), words[0]))
+    except ValueError:
+        pass
+
+score_rng = random.Random(12)
+length = model.line_length(8)
+pre = {line: [score_rng.randrange(-2048, 2048) for _ in range(length)]
+       for line in range(4)}
+post = {line: [score_rng.randrange(-2048, 2048) for _ in range(length)]
+        for line in range(-1, 5)}
+plain = model.frame_results(1, 8, 2, 1, pre, post)
+check(plain == model.frame_results(1, 8, 2, 1, pre, post, 0),
+      "threshold 0 must change no result")
+check(not any(entry["words"][0] & 0x1000 for entry in plain),
+      "threshold 0 must never set LOW_SCORE")
+scores = sorted(set(entry["score"] for entry in plain))
+for minimum_score in (scores[0], scores[len(scores) // 2], scores[-1],
+                      scores[-1] + 1, 0xFFF):
+    limited = model.frame_results(1, 8, 2, 1, pre, post, minimum_score)
+    for entry, reference in zip(limited, plain):
+        low = entry["score"] < minimum_score
+        check(entry["low_score"] == low
+              and entry["words"] == (reference["words"][0] | low << 12,
+                                     reference["words"][1]),
+              "threshold %d, score %d: LOW_SCORE %d"
+              % (minimum_score, entry["score"], entry["low_score"]))
+
+# Each frame of a stream uses its own threshold
+beats = model.frame_beats(1, 8, pre, post)
+middle = scores[len(scores) // 2]
+stream = model.run_stream([(model.frame_register(1, 8), 0x102, middle),
+                           (model.frame_register(1, 8), 0x102, 0)],
+                          beats + beats)
+check([entry["low_score"] for entry in stream[:32]]
+      == [int(entry["score"] < middle) for entry in plain]
+      and not any(entry["low_score"] for entry in stream[32:]),
+      "a frame's threshold must apply to that frame only")
+check(0 < sum(entry["low_score"] for entry in stream) < 32,
+      "the middle score must split the frame")
 
 # DMA stream
 
