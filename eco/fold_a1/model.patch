diff -ruN a/model/test_wdec_model.py b/model/test_wdec_model.py
--- a/model/test_wdec_model.py
+++ b/model/test_wdec_model.py
@@ -3,6 +3,7 @@
 # ==============================================================================
 
 import math
+from pathlib import Path
 
 import numpy as np
 import pytest
@@ -729,3 +730,102 @@
     path.write_text("// test case\n00000002\n00000003\n00000000\n")
     _, _, _, errors = wm.replay(prefix)
     assert errors == ["counts (2, 3, 1) against (2, 3, 0)"]
+
+
+# ==============================================================================
+# Stepping A1: loads refused by LOAD_EN are not counted
+# ==============================================================================
+
+CASE_DIR = Path("tests/cases")
+CASE_NAMES = ["workload", "short", "reload", "malformed", "disabled", "special", "sweep"]
+
+
+def run_stepping(stream, load_enable=True):
+    model = wm.WdecModel("c", refused_counted=False)
+    model.load_enable = load_enable
+    for data, first in stream:
+        model.accept(data, first)
+    return model
+
+
+def test_refused_load_not_counted():
+    model = run_stepping(codebook_beats())
+    model.load_enable = False
+    model.accept(0x20000000 << 224, True)
+    model.accept(uniform(0x7BFF) | (uniform(0x7BFF) << 128), False)
+    assert model.counts() == (0, 2, 0)
+    assert model.drops == []
+    assert model.refused == [10]
+    assert model.discarded == [11]
+    assert model.stall_count == 8
+    assert model.codebooks[0][0] == (0x3C00,) * 8
+    assert model.codebooks[1][0] == (0x8000,) * 8
+
+
+@pytest.mark.parametrize("header", [
+    LOAD_PAIR0_FIRST0_4,
+    LOAD_PAIR1_FIRST254_3,                        # past entry 511
+    0x200101FF << 224,                            # 0 + 1 + 511, past entry 511
+    (0x2700FE00 << 224) | ((1 << 224) - 1),       # reserved bits set
+])
+def test_refused_load_any_fields(header):
+    model = run_stepping([(header, True)] + payload(3), load_enable=False)
+    assert model.counts() == (0, 0, 0)
+    assert model.refused == [0]
+    assert model.discarded == [1, 2, 3]
+    assert all(entry is None for entry in model.codebooks[0] + model.codebooks[2])
+
+
+def test_refused_load_cutting_counts_once():
+    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)] + group_beats([0, 0, 0, 0])[:1]
+    model = run_stepping(stream)
+    model.load_enable = False
+    model.accept(LOAD_PAIR0_FIRST0_4, True)
+    assert model.drops == [(12, "cut")]
+    assert model.refused == [12]
+    assert model.counts() == (0, 2, 1)
+
+
+def test_unknown_kind_and_range_still_counted():
+    stream = codebook_beats() + [(UNKNOWN_KIND, True)] + payload(2)
+    stream += [(LOAD_PAIR1_FIRST254_3, True)] + payload(3)
+    model = run_stepping(stream)
+    assert model.drops == [(10, "kind"), (13, "range")]
+    assert model.counts() == (0, 2, 2)
+    model = run_stepping([(UNKNOWN_KIND, True)], load_enable=False)
+    assert model.drops == [(0, "kind")]
+
+
+def test_refused_loads_at_saturation():
+    stream = codebook_beats() + [(DECODE_TWO_GROUPS, True)] + group_beats([0, 0, 0, 0])[:1]
+    model = run_stepping(stream)
+    model.load_enable = False
+    model.drop_count = 0xFFFFFFFE
+    model.accept(LOAD_PAIR0_FIRST0_4, True)
+    assert model.drop_count == 0xFFFFFFFF
+    model.accept(LOAD_PAIR0_FIRST0_4, True)
+    assert model.drop_count == 0xFFFFFFFF
+    model.drop_count = 0xFFFFFFFE
+    model.accept(LOAD_PAIR0_FIRST0_4, True)
+    assert model.drop_count == 0xFFFFFFFE
+
+
+def test_refused_counted_by_default():
+    model = wm.WdecModel()
+    model.accept(LOAD_PAIR0_FIRST0_4, True)
+    assert model.drops == [(0, "disabled")]
+    assert model.refused == []
+
+
+@pytest.mark.parametrize("name", CASE_NAMES)
+def test_case_files_without_refused_drops(name):
+    assert CASE_DIR.is_dir(), f"{CASE_DIR} is read from the top of the checkout"
+    beats = wm.read_in_hex(CASE_DIR / f"{name}.in.hex")
+    expected = wm.read_out_hex(CASE_DIR / f"{name}.out.hex")
+    groups, loads, drops = wm.read_counts_hex(CASE_DIR / f"{name}.counts.hex")
+    model = wm.WdecModel("c", refused_counted=False)
+    outputs, counts = wm.run_case(beats, model)
+    assert outputs == expected
+    assert counts == (groups, loads, drops - len(model.refused))
+    if name == "disabled":
+        assert (drops, len(model.refused), counts[2]) == (2, 2, 0)
diff -ruN a/model/wdec_model.py b/model/wdec_model.py
--- a/model/wdec_model.py
+++ b/model/wdec_model.py
@@ -251,13 +251,16 @@
     Beats are numbered in the order accept() sees them, from 0 at
     construction. A core reset keeps the numbering and the codebooks.
     STALL_COUNT's held cycles depend on timing, so the caller adds them
-    with hold().
+    with hold(). With refused_counted False, a load header seen while
+    LOAD_EN is 0 is discarded without adding to DROP_COUNT, as in the
+    fold's stepping A1, and is listed in refused instead of drops.
     """
 
-    def __init__(self, revision="b"):
+    def __init__(self, revision="b", refused_counted=True):
         if revision not in REVISIONS:
             raise ValueError(f"unknown revision {revision!r}")
         self.revision = revision
+        self.refused_counted = refused_counted
         self.codebooks = [[None] * ENTRIES for stage in range(STAGES)]
         self.writers = [[None] * ENTRIES for stage in range(STAGES)]
         self.load_enable = False
@@ -271,6 +274,7 @@
         self.drop_count = 0
         self.stall_count = 0
         self.drops = []
+        self.refused = []
         self.discarded = []
 
     def counts(self):
@@ -332,7 +336,10 @@
             beats = field(data, 232, 224) + 1
             entry = 256 * pair + first
             if not self.load_enable:
-                self._drop(index, "disabled")
+                if self.refused_counted:
+                    self._drop(index, "disabled")
+                else:
+                    self.refused.append(index)
             elif entry + beats - 1 > 2 * ENTRIES - 1:
                 self._drop(index, "range")
             else:
