diff --git a/model/miu_model.py b/model/miu_model.py
--- a/model/miu_model.py
+++ b/model/miu_model.py
@@ -27,13 +27,14 @@
 REG_BLOCK_MODE = 0x00C
 REG_MBIST_FAIL = 0x010
 REG_REGION     = 0x100
-ID_VALUE       = 0x4D49_0101
+ID_VALUE       = 0x4D49_0102
 
 STATUS_IDLE          = 1 << 0
 STATUS_ALIAS         = 1 << 1
 STATUS_WR_LAST_ERROR = 1 << 2
 STATUS_MBIST_BUSY    = 1 << 3
 STATUS_MBIST_DONE    = 1 << 4
+STATUS_AXIL_ERROR    = 1 << 5
 
 RESP_OKAY   = 0
 RESP_SLVERR = 2
@@ -210,11 +211,40 @@
     regions: list = field(default_factory=lambda: [Region() for _ in range(REGIONS)])
     default_mode: int = FINE
     wr_last_error: int = 0
+    axil_error: int = 0
 
     def block_mode(self):
         return compile_block_mode(self.regions, self.default_mode)
 
     def register_write(self, address, data, strobe=0xF):
+        return self.register_edge(write=(address, data, strobe))[1]
+
+    def register_read(self, address, idle=1, mbist_fail=0, status_flags=0):
+        return self.register_edge(read=address, idle=idle, mbist_fail=mbist_fail, status_flags=status_flags)[0]
+
+    def register_edge(self, read=None, write=None, idle=1, mbist_fail=0, status_flags=0):
+        """One aclk edge at which a read address is taken, a write reaches its register, or both.
+
+        The read returns STATUS as it stood before the edge. A SLVERR on either side sets axil_error,
+        and that set wins over a clear by the write at the same edge.
+        """
+        read_result = None
+        write_response = None
+        error_set = False
+        error_clear = False
+        if read is not None:
+            read_result = self._read_value(read, idle, mbist_fail, status_flags)
+            error_set = read_result[1] == RESP_SLVERR
+        if write is not None:
+            write_response, error_clear = self._write_value(*write)
+            error_set = error_set or write_response == RESP_SLVERR
+        if error_set:
+            self.axil_error = 1
+        elif error_clear:
+            self.axil_error = 0
+        return read_result, write_response
+
+    def _write_value(self, address, data, strobe):
         def merge(old):
             new = old
             for byte in range(4):
@@ -224,20 +254,20 @@
             return new
         if address == REG_CTRL:
             self.default_mode = merge(self.default_mode) & 1
-            return RESP_OKAY
+            return RESP_OKAY, False
         if REG_REGION <= address < REG_REGION + 4 * REGIONS and address % 4 == 0:
             number = (address - REG_REGION) // 4
             self.regions[number] = Region.from_word(merge(self.regions[number].word()))
-            return RESP_OKAY
+            return RESP_OKAY, False
         if address == REG_STATUS:
             if strobe & 1 and data & STATUS_WR_LAST_ERROR:
                 self.wr_last_error = 0
-            return RESP_OKAY
+            return RESP_OKAY, bool(strobe & 1 and data & STATUS_AXIL_ERROR)
         if address in (REG_ID, REG_BLOCK_MODE, REG_MBIST_FAIL):
-            return RESP_OKAY
-        return RESP_SLVERR
+            return RESP_OKAY, False
+        return RESP_SLVERR, False
 
-    def register_read(self, address, idle=1, mbist_fail=0, status_flags=0):
+    def _read_value(self, address, idle, mbist_fail, status_flags):
         if address == REG_ID:
             return ID_VALUE, RESP_OKAY
         if address == REG_CTRL:
@@ -245,6 +275,7 @@
         if address == REG_STATUS:
             status = (STATUS_IDLE if idle else 0) | (STATUS_ALIAS if alias_flag(self.block_mode()) else 0)
             status |= STATUS_WR_LAST_ERROR if self.wr_last_error else 0
+            status |= STATUS_AXIL_ERROR if self.axil_error else 0
             return status | status_flags, RESP_OKAY
         if address == REG_BLOCK_MODE:
             return self.block_mode(), RESP_OKAY
@@ -254,6 +285,17 @@
             return self.regions[(address - REG_REGION) // 4].word(), RESP_OKAY
         return 0, RESP_SLVERR
 
+    def axil_reset(self):
+        """rst_axil_n alone: the register file returns to its reset values."""
+        self.regions = [Region() for _ in range(REGIONS)]
+        self.default_mode = FINE
+        self.axil_error = 0
+
+    def core_reset(self):
+        """rst_core_n, which also resets the AXI domain. Memory keeps its contents."""
+        self.axil_reset()
+        self.wr_last_error = 0
+
     def write(self, descriptor, beat_words, last_flags=None):
         """Apply a write descriptor; later sector index wins on overlap."""
         vector = self.block_mode()
diff --git a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -89,7 +89,7 @@
 
     def test_id_revision(self):
         pad = m.Scratchpad()
-        self.assertEqual(pad.register_read(m.REG_ID), (0x4D49_0101, m.RESP_OKAY))
+        self.assertEqual(pad.register_read(m.REG_ID), (0x4D49_0102, m.RESP_OKAY))
 
     def test_wr_last_error_cleared_by_one(self):
         pad = m.Scratchpad()
@@ -109,6 +109,108 @@
         self.assertEqual(pad.register_read(m.REG_STATUS), (m.STATUS_IDLE, m.RESP_OKAY))
 
 
+class AxilError(unittest.TestCase):
+
+    UNMAPPED = (0x014, 0x018, 0x020, 0x0FC, 0x120, 0x124, 0x200, 0x800, 0xFFC, 0x51C)
+    MAPPED = (m.REG_ID, m.REG_CTRL, m.REG_STATUS, m.REG_BLOCK_MODE, m.REG_MBIST_FAIL) + tuple(
+        m.REG_REGION + 4 * number for number in range(m.REGIONS))
+
+    def error(self, pad):
+        return pad.register_read(m.REG_STATUS)[0] & m.STATUS_AXIL_ERROR
+
+    def test_mapped_accesses_leave_it_clear(self):
+        pad = m.Scratchpad()
+        for address in self.MAPPED:
+            self.assertEqual(pad.register_read(address)[1], m.RESP_OKAY)
+            self.assertEqual(pad.register_write(address, 0xFFFF_FFDF), m.RESP_OKAY)
+        self.assertEqual(self.error(pad), 0)
+
+    def test_set_by_read_and_by_write(self):
+        for address in self.UNMAPPED:
+            pad = m.Scratchpad()
+            self.assertEqual(pad.register_read(address), (0, m.RESP_SLVERR))
+            self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+            self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+            pad = m.Scratchpad()
+            self.assertEqual(pad.register_write(address, 0xFFFF_FFFF), m.RESP_SLVERR)
+            self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+
+    def test_cleared_by_one(self):
+        pad = m.Scratchpad()
+        pad.register_read(0x014)
+
+        # Bit 5 at 0, or byte 0 not strobed, leaves it set
+        for data, strobe in ((0xFFFF_FFDF, 0xF), (0x2020_2000, 0xF), (0xFFFF_FFFF, 0xE), (0x20, 0x0)):
+            self.assertEqual(pad.register_write(m.REG_STATUS, data, strobe), m.RESP_OKAY)
+            self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+
+        self.assertEqual(pad.register_write(m.REG_STATUS, 0x20, 0x1), m.RESP_OKAY)
+        self.assertEqual(pad.register_read(m.REG_STATUS), (m.STATUS_IDLE, m.RESP_OKAY))
+
+    def test_both_bits_cleared_together(self):
+        pad = m.Scratchpad()
+        descriptor = m.Descriptor(1, 0, 0x240, 0, 0, 7)
+        words = [m.pack_beat([0] * 4)] * 2
+        pad.write(descriptor, words, last_flags=[1, 0])
+        pad.register_write(0x018, 0)
+        both = m.STATUS_WR_LAST_ERROR | m.STATUS_AXIL_ERROR
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & both, both)
+        pad.register_write(m.REG_STATUS, 0x20, 0x1)
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & both, m.STATUS_WR_LAST_ERROR)
+        pad.register_write(0x018, 0)
+        pad.register_write(m.REG_STATUS, 0x4, 0x1)
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & both, m.STATUS_AXIL_ERROR)
+        pad.write(descriptor, words, last_flags=[1, 0])
+        pad.register_write(m.REG_STATUS, 0x24, 0x1)
+        self.assertEqual(pad.register_read(m.REG_STATUS)[0] & both, 0)
+
+    def test_set_wins_at_one_edge(self):
+        for before in (0, 1):
+            pad = m.Scratchpad(axil_error=before)
+            read, response = pad.register_edge(read=0x014, write=(m.REG_STATUS, 0x20, 0x1))
+            self.assertEqual((read, response), ((0, m.RESP_SLVERR), m.RESP_OKAY))
+            self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+
+        # A set at an earlier edge is cleared, one at a later edge stands
+        pad = m.Scratchpad()
+        pad.register_read(0x014)
+        pad.register_write(m.REG_STATUS, 0x20, 0x1)
+        self.assertEqual(self.error(pad), 0)
+        pad.register_write(m.REG_STATUS, 0x20, 0x1)
+        pad.register_read(0x014)
+        self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+
+    def test_read_sees_the_flag_before_its_edge(self):
+        pad = m.Scratchpad()
+        read, _ = pad.register_edge(read=m.REG_STATUS, write=(0x018, 0, 0xF))
+        self.assertEqual(read, (m.STATUS_IDLE, m.RESP_OKAY))
+        self.assertEqual(self.error(pad), m.STATUS_AXIL_ERROR)
+        read, _ = pad.register_edge(read=m.REG_STATUS, write=(m.REG_STATUS, 0x20, 0x1))
+        self.assertEqual(read, (m.STATUS_IDLE | m.STATUS_AXIL_ERROR, m.RESP_OKAY))
+        self.assertEqual(self.error(pad), 0)
+
+    def test_resets(self):
+        pad = m.Scratchpad()
+        descriptor = m.Descriptor(1, 0, 0x240, 0, 0, 7)
+        words = [m.pack_beat([0] * 4)] * 2
+
+        # rst_axil_n alone clears CTRL and axil_error and keeps wr_last_error
+        pad.write(descriptor, words, last_flags=[1, 0])
+        pad.register_write(m.REG_CTRL, 1)
+        pad.register_read(0x200)
+        pad.axil_reset()
+        self.assertEqual(pad.register_read(m.REG_CTRL), (0, m.RESP_OKAY))
+        self.assertEqual(pad.register_read(m.REG_STATUS), (m.STATUS_IDLE | m.STATUS_WR_LAST_ERROR, m.RESP_OKAY))
+
+        # rst_core_n clears both flags, and the memory stays
+        pad.register_write(m.REG_CTRL, 1)
+        pad.register_read(0x200)
+        pad.core_reset()
+        self.assertEqual(pad.register_read(m.REG_CTRL), (0, m.RESP_OKAY))
+        self.assertEqual(pad.register_read(m.REG_STATUS), (m.STATUS_IDLE, m.RESP_OKAY))
+        self.assertEqual(pad.read(m.Descriptor(0, 1, 0x240, 0, 0, 7))[0].known, 0xF)
+
+
 class Descriptors(unittest.TestCase):
 
     def test_expander_order(self):
diff --git a/tests/cases/directed_ops.hex b/tests/cases/directed_ops.hex
--- a/tests/cases/directed_ops.hex
+++ b/tests/cases/directed_ops.hex
@@ -103,7 +103,7 @@
 100f010c00000000
 44cd0000000ff000
 5000000000000000
-200000004d490101
+200000004d490102
 2000000400000000
 2000000c00000000
 2000000800000001
