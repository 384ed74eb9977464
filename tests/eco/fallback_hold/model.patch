diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -553,6 +553,21 @@
     return stream
 
 
+def case_fallback_hold():
+    rng = random.Random(1010)
+    width = 128
+    stream = Stream()
+    stream.configure(width=width, height=9, target=32, delay=63, thresholds=FLAT_THRESHOLDS)
+
+    # Noise at QP 0 fills the model to FMAX by line 7, and the blocks fall to
+    # the fallback mode while the thresholds keep QP at 0. The frame ends
+    # inside a hold, and a short frame follows.
+    stream.frame([contrast_noise_lane(rng, width, 9) for _ in range(model.SLICES)])
+    stream.configure(height=2)
+    stream.frame(split_picture(natural_picture(rng, 4 * width, 2, sigma=6.0)))
+    return stream
+
+
 def case_search():
     rng = random.Random(909)
     width = 128
@@ -663,6 +678,8 @@
      "noise lines whose blocks recur above at every candidate, heights written mid-frame"),
     ("indexed", case_indexed,
      "T 48 text from the history, held back by the fit rule"),
+    ("fallback_hold", case_fallback_hold,
+     "noise at T 32 up to FMAX under flat thresholds, the blocks after each fallback block at QP 12"),
 )
 
 
@@ -852,6 +869,28 @@
                            for f in frames for records, _, _ in f.slices
                            for r in records[2 * f.configuration.blocks_per_line:])))
 
+    elif name == "fallback_hold":
+        held = 0
+        cut = 0
+        for records, _, _ in frames[0].slices:
+            for number, record in enumerate(records):
+                if record.mode != model.MODE_FALLBACK:
+                    continue
+                following = records[number + 1:number + 1 + model.FALLBACK_HOLD_BLOCKS]
+                if len(following) < model.FALLBACK_HOLD_BLOCKS:
+                    cut += 1
+                held += all(r.qp == model.QP_MAX for r in following)
+        notes.append("fallback blocks followed by QP %d: %d, with the hold cut by the frame end: %d"
+                     % (model.QP_MAX, held, cut))
+        checks.append(("fallback is used in every slice",
+                       all(slice_of(0, lane).modes[model.MODE_FALLBACK] > 0
+                           for lane in range(model.SLICES))))
+        checks.append(("the thresholds alone give QP 0",
+                       all(t > frames[0].configuration.fmax for t in frames[0].configuration.thresholds)))
+        checks.append(("a hold is cut by the frame end", cut > 0))
+        checks.append(("the next frame stays at QP 0",
+                       all(slice_of(1, lane).qp_high == 0 for lane in range(model.SLICES))))
+
     elif name == "indexed":
         checks.append(("history mode is used", total.modes[model.MODE_HISTORY] > 0))
         history_forced = sum(1 for records, _, _ in frames[0].slices for r in records
diff -ruN a/model/pdsc_model.py b/model/pdsc_model.py
--- a/model/pdsc_model.py
+++ b/model/pdsc_model.py
@@ -380,6 +380,10 @@
     return fullness, 0
 
 
+QP_MAX               = 12
+FALLBACK_HOLD_BLOCKS = 4
+
+
 def quantizer_select(fullness, thresholds):
     return sum(1 for threshold in thresholds if fullness >= threshold)
 
@@ -465,6 +469,7 @@
         self.pixels = []
         self.fullness = 0
         self.qp = quantizer_select(0, configuration.thresholds)
+        self.hold_left = 0
         self.packer = WordPacker()
         self.records = []
 
@@ -542,8 +547,17 @@
             self.current = []
             self.block_in_line = 0
 
+        # the blocks after a fallback block take QP_MAX
+        if chosen.mode == MODE_FALLBACK:
+            self.hold_left = FALLBACK_HOLD_BLOCKS
+        elif self.hold_left:
+            self.hold_left -= 1
+
         self.fullness = fullness
-        self.qp = quantizer_select(fullness, configuration.thresholds)
+        if self.hold_left:
+            self.qp = QP_MAX
+        else:
+            self.qp = quantizer_select(fullness, configuration.thresholds)
 
     # ---------------------------------------------------------- end of frame
     def finish_frame(self):
diff -ruN a/model/selftest.py b/model/selftest.py
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -188,6 +188,7 @@
     above, above_two, current = reference, reference, []
     fullness = 0
     qp = model.quantizer_select(0, configuration.thresholds)
+    hold_left = 0
     table, pointer, colors = {}, {}, []
     decoded = []
     for number in range(configuration.blocks):
@@ -212,7 +213,14 @@
             if reader.unsigned(-fullness):
                 raise model.ModelError("non-zero underflow padding at block %d" % number)
             fullness = 0
-        qp = model.quantizer_select(fullness, configuration.thresholds)
+        if mode == model.MODE_FALLBACK:
+            hold_left = model.FALLBACK_HOLD_BLOCKS
+        elif hold_left:
+            hold_left -= 1
+        if hold_left:
+            qp = model.QP_MAX
+        else:
+            qp = model.quantizer_select(fullness, configuration.thresholds)
         colors.append(pixels[0])
         decoded.append((mode, pixels))
 
@@ -245,7 +253,7 @@
 
 
 for case in ("workload", "config", "edges", "interleave", "history", "frame_end",
-             "noise", "indexed"):
+             "noise", "indexed", "fallback_hold"):
     try:
         decode_case(case)
     except (model.ModelError, OSError) as error:
