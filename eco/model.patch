--- a/model/sge_model.py
+++ b/model/sge_model.py
@@ -39,6 +39,16 @@
 COLUMNS = 128
 TILES = 4
 
+# APB REGISTERS
+# Word offsets in the 4 KB window. Address bits 1:0 are ignored.
+ID_VALUE = 0x5C6E0103
+REGISTERS = {
+    0x000: "ID", 0x004: "CTRL", 0x008: "STATUS", 0x00C: "ERROR", 0x010: "PAIRS",
+    0x014: "COMPUTE_CYCLES", 0x018: "BUSY_CYCLES", 0x01C: "WINDOWS",
+    0x020: "STALL0", 0x024: "STALL1", 0x028: "STALL2", 0x02C: "STALL3",
+}
+SNAPSHOT_REGISTERS = tuple(REGISTERS[offset] for offset in range(0x008, 0x030, 4))
+
 
 def ceil_div(value, divisor):
     return -(-value // divisor)
@@ -325,6 +335,29 @@
             self.output.append(OutputBeat(word, index == len(words) - 1))
 
 
+# APB ACCESS
+@dataclass
+class ApbAnswer:
+    error: bool                   # apb_pslverr
+    data: int = None              # read data where the map fixes it, else the register's value
+    effect: bool = False          # a CTRL write that reaches the core
+
+
+def apb_answer(address, write, event_pending=False, copy_valid=True):
+    """Answer to one access, decided in its setup phase. Unmapped and refused accesses have
+    no effect, and only a CTRL write that completes without error has one."""
+    name = REGISTERS.get(address & 0xFFC)
+    if name is None:
+        return ApbAnswer(True, None if write else 0)
+    if name == "ID":
+        return ApbAnswer(False, None if write else ID_VALUE)
+    if not write and name in SNAPSHOT_REGISTERS and not copy_valid:
+        return ApbAnswer(True, 0)
+    if event_pending:
+        return ApbAnswer(True)
+    return ApbAnswer(False, effect=bool(write) and name == "CTRL")
+
+
 # GENERATOR
 def random_block(rng, low=-128, high=127):
     return rng.integers(low, high + 1, size=(4, 4)).astype(np.int8)
