diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -553,6 +553,33 @@
     return stream
 
 
+def case_bits_range():
+    rng = random.Random(1111)
+    width, height = 128, 2
+    stream = Stream()
+    stream.configure(width=width, height=height, delay=63, thresholds=model.RESET_THRESHOLDS)
+
+    def content():
+        return split_picture(natural_picture(
+            rng, 4 * width, height, sigma=6.0,
+            text_areas=((rng.randrange(0, 200), rng.randrange(260, 512), 0, 2, PAPER, INK),)))
+
+    # Refused block_bits writes, one for each bound and one with bits set
+    # above the register's eight, each next to a write that is taken.
+    stream.write(model.ADDRESS_BLOCK_BITS, 0x0160)
+    stream.frame(content(), {
+        (1, 20): [(model.ADDRESS_BLOCK_BITS, 128), (model.ADDRESS_BLOCK_BITS, 129)],
+    })
+    stream.frame(content(), {
+        (1, 90): [(model.ADDRESS_BLOCK_BITS, 0)],
+    })
+    stream.write(model.ADDRESS_BLOCK_BITS, 32)
+    stream.write(model.ADDRESS_BLOCK_BITS, 31)
+    stream.write(model.ADDRESS_INITIAL_DELAY, 40)
+    stream.frame(content())
+    return stream
+
+
 def case_search():
     rng = random.Random(909)
     width = 128
@@ -663,6 +690,8 @@
      "noise lines whose blocks recur above at every candidate, heights written mid-frame"),
     ("indexed", case_indexed,
      "T 48 text from the history, held back by the fit rule"),
+    ("bits_range", case_bits_range,
+     "block_bits writes of 0x160, 129, 31 and 0 refused, beside writes of 128 and 32 that are taken"),
 )
 
 
@@ -852,6 +881,16 @@
                            for f in frames for records, _, _ in f.slices
                            for r in records[2 * f.configuration.blocks_per_line:])))
 
+    elif name == "bits_range":
+        refused = [i for i in configuration_beats(beats)
+                   if (beats[i][2] >> 16) & 0xFF == model.ADDRESS_BLOCK_BITS
+                   and not model.BLOCK_BITS_LEAST <= beats[i][2] & 0xFFFF <= model.BLOCK_BITS_MOST]
+        checks.append(("four block_bits writes out of range", len(refused) == 4))
+        checks.append(("the frames keep T at 64, 128 and 32",
+                       [f.configuration.target for f in frames] == [64, 128, 32]))
+        checks.append(("the write after a refused one is taken",
+                       [f.configuration.delay for f in frames] == [63, 63, 40]))
+
     elif name == "indexed":
         checks.append(("history mode is used", total.modes[model.MODE_HISTORY] > 0))
         history_forced = sum(1 for records, _, _ in frames[0].slices for r in records
diff -ruN a/model/pdsc_model.py b/model/pdsc_model.py
--- a/model/pdsc_model.py
+++ b/model/pdsc_model.py
@@ -113,13 +113,21 @@
         return max(blocks_dealt - self.delay, 0) * self.target // WORD_BITS
 
 
+BLOCK_BITS_LEAST = 32
+BLOCK_BITS_MOST  = 128
+
+
 class ShadowRegisters:
     def __init__(self):
         self.registers = dict(RESET_REGISTERS)
 
     def write(self, address, data):
+        data &= 0xFFFF
+        # a block_bits write outside its legal range is refused
+        if address == ADDRESS_BLOCK_BITS and not BLOCK_BITS_LEAST <= data <= BLOCK_BITS_MOST:
+            return
         if address in self.registers:
-            self.registers[address] = data & 0xFFFF
+            self.registers[address] = data
 
     def activate(self):
         return FrameConfiguration(self.registers)
