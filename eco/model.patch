diff -ru a/model/hre_model.py b/model/hre_model.py
--- a/model/hre_model.py
+++ b/model/hre_model.py
@@ -8,7 +8,8 @@
 current stream). A configure() call acts from the next step, like a write
 applied at the slot boundary before that slot. fe_restart() stands for a slot
 without a word while running, and reset() for a core reset with its clear.
-HreModel(release="1.0") keeps the output rule of release 1.0, for its own bench.
+HreModel(release="1.0") keeps the output rule of release 1.0, for its own bench, and
+release "1.1" stands for 2.0 as well. Release 2.1 adds STATUS.clipped and REVISION.
 
 Choices made where the working rules leave room:
 - A write that leaves a field at its old value (same band, same D) is no restart event.
@@ -26,12 +27,17 @@
   can use it, because the gap, start or change of D behind it restarted the counts.
 - Release 1.1 counts the stream age in slots with a word. An FE restart (a rising run included) and a core
   reset stand for the slots without a word that end a stream, and set it to 0.
+- STATUS.clipped (2.1) is set by an output that the saturation changed, in I or Q, and cleared by every write
+  of CTRL, also one of the value it holds. The write clears it at once and the next step's output can set it
+  again, so a clip and a clear in the same step leave it set. A slot without an output never sets it.
 """
 
 import argparse
 import sys
 
 ID_VALUE = 0x48524531
+REVISION_VALUE = 1
+STATUS_CLIPPED = 0x20
 
 ADDRESSES = {
     "ID": 0x00,
@@ -44,6 +50,7 @@
     "DC": 0x07,
     "STATUS": 0x08,
     "ERRPOW": 0x09,
+    "REVISION": 0x0A,
 }
 
 FIELD_MASKS = {
@@ -75,7 +82,7 @@
 DELAY_MIN = 8
 DELAY_MAX = 200
 
-RELEASES = ("1.0", "1.1")
+RELEASES = ("1.0", "1.1", "2.1")
 
 
 def address_of(register):
@@ -201,7 +208,7 @@
 
 class HreModel:
 
-    def __init__(self, taps=16, release="1.1"):
+    def __init__(self, taps=16, release="2.1"):
         if taps % 2 or not 12 <= taps <= 16:
             raise ValueError("TAPS must be even, 12 to 16")
         if release not in RELEASES:
@@ -241,6 +248,8 @@
         old = self.registers[address]
         was_running = self.run
         self.registers[address] = value
+        if address == 0x01:
+            self.clipped = False
 
         if address == 0x01 and self.run and not was_running:
             self.fe_restart()
@@ -259,9 +268,13 @@
             status = 0x02 if self.run else 0
             status |= 0x04 if self.cancellers[0].on else 0
             status |= 0x08 if self.cancellers[1].on else 0
+            if self.release == "2.1" and self.clipped:
+                status |= STATUS_CLIPPED
             return status
         if address == 0x09:
             return self.error_power
+        if address == 0x0A and self.release == "2.1":
+            return REVISION_VALUE
         return 0
 
     def _follow_on_state(self):
@@ -291,6 +304,7 @@
         self.current = True
         self.error_power = 0
         self.combiner_saturations = 0
+        self.clipped = False
         self.signs = [(0, 0)] * 3
         self.trace = {}
         for canceller in self.cancellers:
@@ -397,12 +411,13 @@
         dem_q = combine(wanted[1], contributions[0][1], contributions[1][1])
         if (dem_i, dem_q) != tuple(before):
             self.combiner_saturations += 1
+            self.clipped = True
         self.error_power = power_update(self.error_power, dem_i, dem_q)
         self.signs = self.signs[1:] + [(dem_i < 0, dem_q < 0)]
         return dem_i, dem_q
 
 
-def replay(words, actions=None, taps=16, release="1.1"):
+def replay(words, actions=None, taps=16, release="2.1"):
     """Run words through a fresh model, None being a gap slot; actions maps a slot
     index to a list of ("write", register, value), ("restart",) or
     ("reset", core, ring), applied before that slot."""
@@ -432,7 +447,7 @@
     parser = argparse.ArgumentParser(description="Replay ADC words through the model and print dem words.")
     parser.add_argument("adc_hex")
     parser.add_argument("--taps", type=int, default=16)
-    parser.add_argument("--release", choices=RELEASES, default="1.1")
+    parser.add_argument("--release", choices=RELEASES, default="2.1")
     parser.add_argument("--write", action="append", default=[], metavar="INDEX:REGISTER=VALUE")
     parser.add_argument("--restart", action="append", default=[], type=int, metavar="INDEX")
     arguments = parser.parse_args(argv)
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -189,6 +189,118 @@
         expect(model.combiner_saturations == 10, f"{model.combiner_saturations} saturations, expected 10")
 
 
+def frozen_tap(release, reference_on_q=False):
+    # H3 tap 0 frozen at -8192, so the replica is -8188 on the part that carries the reference
+    model = plain_model(ctrl=0x0B, release=release)
+    model.cancellers[0].accumulators[0][0][0] = -8192 << 18
+    model.reference = (0, 2047) if reference_on_q else (2047, 0)
+    for _ in range(30):
+        feed(model)
+    return model
+
+
+def feed(model, wanted_i=0, wanted_q=0):
+    return model.step(pack_adc([wanted_i, wanted_q, *model.reference, 0, 0]))
+
+
+def shown(model, wanted_i=0, wanted_q=0, write=None):
+    # the output of a word comes D = 8 steps later; write is a CTRL value given before that step
+    feed(model, wanted_i, wanted_q)
+    for _ in range(7):
+        feed(model)
+    if write is not None:
+        model.configure("CTRL", write)
+    return feed(model)
+
+
+def test_clipped_flag():
+    model = frozen_tap("2.1")
+    expect(model.read("STATUS") & 0x20 == 0, "clipped set before any saturated output")
+    expect(shown(model, wanted_i=-1) == (8184, 0), "a word just inside the limit")
+    expect(model.read("STATUS") & 0x20 == 0, "clipped set by an output inside the limits")
+
+    # saturation in I alone, then cleared by CTRL with the value it holds
+    output = shown(model, wanted_i=1)
+    expect(output == (8191, 0), f"output {output} should be saturated in I alone")
+    expect(model.read("STATUS") == 0x26, f"STATUS {model.read('STATUS'):02x} after a clip in I")
+    feed(model)
+    expect(model.read("STATUS") & 0x20, "clipped is sticky")
+    model.configure("CTRL", 0x0B)
+    expect(model.read("STATUS") == 0x06, "a write of CTRL with its own value clears clipped")
+    expect(feed(model) == (8188, 0), "the stream goes on after the clear")
+
+    # saturation in Q alone
+    model = frozen_tap("2.1", reference_on_q=True)
+    output = shown(model, wanted_q=1)
+    expect(output == (0, 8191), f"output {output} should be saturated in Q alone")
+    expect(model.read("STATUS") & 0x20, "a clip in Q sets clipped")
+
+    # a clip in the step of the clear wins, a clip before it does not
+    model = frozen_tap("2.1")
+    shown(model, wanted_i=1, write=0x0B)
+    expect(model.read("STATUS") & 0x20, "a clip in the step of a clear leaves clipped set")
+    shown(model, wanted_i=1)
+    model.configure("CTRL", 0x0B)
+    feed(model)
+    expect(model.read("STATUS") & 0x20 == 0, "a clear after the clip should leave clipped at 0")
+
+    # other writes, idle, and both resets
+    shown(model, wanted_i=1)
+    model.configure("BAND", 0)
+    model.configure("DELAY", 8)
+    expect(model.read("STATUS") & 0x20, "only CTRL clears clipped")
+    model.configure("CTRL", 0x0A)
+    expect(shown(model, wanted_i=1) is None and model.read("STATUS") & 0x20 == 0,
+           "a word taken in idle sets nothing")
+    model.configure("CTRL", 0x0B)
+    for _ in range(30):
+        feed(model)
+    shown(model, wanted_i=1)
+    expect(model.read("STATUS") & 0x20, "clipped after the restart")
+    model.reset(core=False, ring=True)
+    expect(model.read("STATUS") & 0x20 == 0, "the resend of CTRL after a ring reset clears clipped")
+    model = frozen_tap("2.1")
+    shown(model, wanted_i=1)
+    model.reset()
+    expect(model.read("STATUS") & 0x20 == 0, "a core reset clears clipped")
+
+
+def test_clipped_not_set_by_silent_slots():
+    # every word would clip, and D raised from 8 to 40 keeps 32 slots silent
+    model = frozen_tap("2.1")
+    for _ in range(40):
+        feed(model, wanted_i=1)
+    model.configure("DELAY", 40)
+    model.configure("CTRL", 0x0B)
+    silent = [feed(model, wanted_i=1) for _ in range(32)]
+    expect(all(output is None for output in silent), "a raise of D from 8 to 40 should silence 32 slots")
+    expect(model.read("STATUS") & 0x20 == 0, "a silent slot set clipped")
+    expect(feed(model, wanted_i=1) == (8191, 0), "the first output after the silent slots clips")
+    expect(model.read("STATUS") & 0x20, "the first output after the silent slots sets clipped")
+
+    # gap slots give no replica, so their outputs 4w stay inside the limits
+    model = frozen_tap("2.1")
+    for _ in range(8):
+        feed(model, wanted_i=2047)
+    outputs = [model.step(None) for _ in range(8)]
+    expect(outputs == [(8188, 0)] * 8, f"gap slots should show 4w, not {outputs}")
+    expect(model.read("STATUS") & 0x20 == 0, "a gap slot set clipped")
+
+
+def test_revision():
+    expect(HreModel(16, "2.1").read("REVISION") == 1, "REVISION reads 1 in release 2.1")
+    expect(HreModel(16).read(0x0A) == 1, "release 2.1 is the default")
+    for release in ("1.0", "1.1"):
+        model = frozen_tap(release)
+        expect(model.read(0x0A) == 0, f"address 0x0A reads {model.read(0x0A)} in release {release}")
+        shown(model, wanted_i=1)
+        expect(model.read("STATUS") & 0x20 == 0, f"release {release} has no clipped bit")
+    model = HreModel(16, "2.1")
+    model.configure("REVISION", 0)
+    expect(model.read(0x0A) == 1 and model.read(0x0B) == 0 and model.read(0xFF) == 0,
+           "REVISION ignores writes, and 0x0B to 0xFF read 0")
+
+
 def test_dc_removal():
     model = plain_model()
     model.configure("DC", 1)
