diff --git a/model/miu_model.py b/model/miu_model.py
index feccec4..b5a22d0 100644
--- a/model/miu_model.py
+++ b/model/miu_model.py
@@ -27,7 +27,7 @@ REG_STATUS     = 0x008
 REG_BLOCK_MODE = 0x00C
 REG_MBIST_FAIL = 0x010
 REG_REGION     = 0x100
-ID_VALUE       = 0x4D49_0100
+ID_VALUE       = 0x4D49_0101
 
 STATUS_IDLE          = 1 << 0
 STATUS_ALIAS         = 1 << 1
@@ -209,6 +209,7 @@ class Scratchpad:
     storage: list = field(default_factory=lambda: [None] * SECTORS)
     regions: list = field(default_factory=lambda: [Region() for _ in range(REGIONS)])
     default_mode: int = FINE
+    wr_last_error: int = 0
 
     def block_mode(self):
         return compile_block_mode(self.regions, self.default_mode)
@@ -228,7 +229,11 @@ class Scratchpad:
             number = (address - REG_REGION) // 4
             self.regions[number] = Region.from_word(merge(self.regions[number].word()))
             return RESP_OKAY
-        if address in (REG_ID, REG_STATUS, REG_BLOCK_MODE, REG_MBIST_FAIL):
+        if address == REG_STATUS:
+            if strobe & 1 and data & STATUS_WR_LAST_ERROR:
+                self.wr_last_error = 0
+            return RESP_OKAY
+        if address in (REG_ID, REG_BLOCK_MODE, REG_MBIST_FAIL):
             return RESP_OKAY
         return RESP_SLVERR
 
@@ -239,6 +244,7 @@ class Scratchpad:
             return self.default_mode, RESP_OKAY
         if address == REG_STATUS:
             status = (STATUS_IDLE if idle else 0) | (STATUS_ALIAS if alias_flag(self.block_mode()) else 0)
+            status |= STATUS_WR_LAST_ERROR if self.wr_last_error else 0
             return status | status_flags, RESP_OKAY
         if address == REG_BLOCK_MODE:
             return self.block_mode(), RESP_OKAY
@@ -248,10 +254,12 @@ class Scratchpad:
             return self.regions[(address - REG_REGION) // 4].word(), RESP_OKAY
         return 0, RESP_SLVERR
 
-    def write(self, descriptor, beat_words):
+    def write(self, descriptor, beat_words, last_flags=None):
         """Apply a write descriptor; later sector index wins on overlap."""
         vector = self.block_mode()
-        for beat, (lanes, _mask, _last) in enumerate(descriptor.beats()):
+        for beat, (lanes, _mask, last) in enumerate(descriptor.beats()):
+            if last_flags is not None and last_flags[beat] != last:
+                self.wr_last_error = 1
             data = unpack_beat(beat_words[beat])
             for lane, sector in enumerate(lanes):
                 place = location_index(location(sector, mode_of(sector, vector)))
diff --git a/tests/cases/directed_ops.hex b/tests/cases/directed_ops.hex
index d5ceec4..eb2ed96 100644
--- a/tests/cases/directed_ops.hex
+++ b/tests/cases/directed_ops.hex
@@ -103,7 +103,7 @@
 100f010c00000000
 44cd0000000ff000
 5000000000000000
-200000004d490100
+200000004d490101
 2000000400000000
 2000000c00000000
 2000000800000001
diff --git a/tests/test_model.py b/tests/test_model.py
index e642c3f..c7ca917 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -85,6 +85,30 @@ class RegionTable(unittest.TestCase):
         self.assertEqual(pad.register_read(0x200), (0, m.RESP_SLVERR))
 
 
+class StatusAndId(unittest.TestCase):
+
+    def test_id_revision(self):
+        pad = m.Scratchpad()
+        self.assertEqual(pad.register_read(m.REG_ID), (0x4D49_0101, m.RESP_OKAY))
+
+    def test_wr_last_error_cleared_by_one(self):
+        pad = m.Scratchpad()
+        descriptor = m.Descriptor(1, 0, 0x240, 0, 0, 7)
+        words = [m.pack_beat([0] * 4)] * 2
+        pad.write(descriptor, words, last_flags=[0, 1])
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & m.STATUS_WR_LAST_ERROR, 0)
+        pad.write(descriptor, words, last_flags=[1, 0])
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & m.STATUS_WR_LAST_ERROR, m.STATUS_WR_LAST_ERROR)
+
+        # Bit 2 at 0, or byte 0 not strobed, leaves it set
+        for data, strobe in ((0xFFFF_FFFB, 0xF), (0x0404_0400, 0xF), (0xFFFF_FFFF, 0xE), (0x4, 0x0)):
+            self.assertEqual(pad.register_write(m.REG_STATUS, data, strobe), m.RESP_OKAY)
+            self.assertEqual(pad.register_read(m.REG_STATUS)[0] & m.STATUS_WR_LAST_ERROR, m.STATUS_WR_LAST_ERROR)
+
+        self.assertEqual(pad.register_write(m.REG_STATUS, 0x4, 0x1), m.RESP_OKAY)
+        self.assertEqual(pad.register_read(m.REG_STATUS), (m.STATUS_IDLE, m.RESP_OKAY))
+
+
 class Descriptors(unittest.TestCase):
 
     def test_expander_order(self):
