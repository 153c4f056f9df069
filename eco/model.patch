diff -ru a/model/spm_model.py b/model/spm_model.py
--- a/model/spm_model.py
+++ b/model/spm_model.py
@@ -24,9 +24,13 @@
 # register reset values
 RESET_WIDTH = 1024
 RESET_HEIGHT = 768
-RESET_POSITION = 8
+RESET_POSITION_X = 8
+RESET_POSITION_Y = 0
 RESET_MISSING = 0x2000
 
+# identification register
+ID = 0x5350_4D02
+
 
 @dataclass(frozen=True)
 class Command:
@@ -46,8 +50,14 @@
 class Thresholds:
     """The THRESHOLD register fields."""
 
-    position: int = RESET_POSITION
+    position_x: int = RESET_POSITION_X
     missing: int = RESET_MISSING
+    position_y: int = RESET_POSITION_Y
+
+    @property
+    def limit_y(self):
+        """Return the y limit, POSITION_X while POSITION_Y is 0."""
+        return self.position_y if self.position_y != 0 else self.position_x
 
 
 @dataclass(frozen=True)
@@ -277,7 +287,7 @@
     """Return the status of a measured entry."""
     if sad > thresholds.missing:
         return MISSING
-    if abs(offset_x) > thresholds.position or abs(offset_y) > thresholds.position:
+    if abs(offset_x) > thresholds.position_x or abs(offset_y) > thresholds.limit_y:
         return POSITION_ERROR
     return OK
 
@@ -295,6 +305,21 @@
     return Measurement(flag(offset_x, offset_y, sad, thresholds), offset_x, offset_y, sad)
 
 
+# registers
+
+def threshold_word(thresholds):
+    """Pack the THRESHOLD fields into the register value that reads back."""
+    return ((thresholds.position_x & 0xFF)
+            | (thresholds.position_y & 0xFF) << 8
+            | (thresholds.missing & 0xFFFF) << 16)
+
+
+def decode_threshold(word):
+    """Unpack a THRESHOLD register value into its fields."""
+    return Thresholds(position_x=word & 0xFF, missing=(word >> 16) & 0xFFFF,
+                      position_y=(word >> 8) & 0xFF)
+
+
 # result words
 
 def result_word(tag, offset_x, offset_y, sad, status, kind, unsorted, index, half):
diff -ru a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -142,10 +142,10 @@
     assert m.fit(sads, 1, 0) == (-3, 0)
     assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE) == \
         m.Measurement(m.POSITION_ERROR, 13, 0, 800)
-    loose = m.Thresholds(position=16)
+    loose = m.Thresholds(position_x=16)
     assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE, loose) == \
         m.Measurement(m.OK, 13, 0, 800)
-    strict = m.Thresholds(position=16, missing=799)
+    strict = m.Thresholds(position_x=16, missing=799)
     assert m.measure(image, WIDTH, HEIGHT, symbol, EDGE, strict).status == m.MISSING
 
 
@@ -190,6 +190,121 @@
     assert m.minimum(sads)[0] == -4
 
 
+# separate x and y limits
+
+def test_id_and_threshold_reset():
+    assert m.ID == 0x5350_4D02
+    reset = m.Thresholds()
+    assert (reset.position_x, reset.position_y, reset.missing) == (8, 0, 0x2000)
+    assert reset.limit_y == 8
+    assert m.threshold_word(reset) == 0x2000_0008
+
+
+def test_threshold_read_back():
+    for word in (0x0000_0000, 0xFFFF_FFFF, 0x1234_5678, 0x0000_FF00, 0x00FF_0001, 0x8001_4700):
+        fields = m.decode_threshold(word)
+        assert m.threshold_word(fields) == word
+    fields = m.decode_threshold(0xABCD_2A11)
+    assert (fields.position_x, fields.position_y, fields.missing) == (0x11, 0x2A, 0xABCD)
+    assert fields.limit_y == 0x2A
+    for bit in range(32):
+        assert m.threshold_word(m.decode_threshold(1 << bit)) == 1 << bit
+
+
+def test_distinct_limits():
+    # x limit 5, y limit 30
+    limits = m.Thresholds(position_x=5, position_y=30)
+    assert m.flag(5, 30, 0, limits) == m.OK
+    assert m.flag(-5, -30, 0, limits) == m.OK
+    assert m.flag(20, 0, 0, limits) == m.POSITION_ERROR
+    assert m.flag(0, 20, 0, limits) == m.OK
+    assert m.flag(6, 0, 0, limits) == m.POSITION_ERROR
+    assert m.flag(0, -31, 0, limits) == m.POSITION_ERROR
+    # y limit below the x limit
+    limits = m.Thresholds(position_x=40, position_y=3)
+    assert m.flag(40, 3, 0, limits) == m.OK
+    assert m.flag(0, 4, 0, limits) == m.POSITION_ERROR
+    assert m.flag(-41, 0, 0, limits) == m.POSITION_ERROR
+    assert m.flag(20, -3, 0, limits) == m.OK
+
+
+def test_y_limit_follows_x_while_zero():
+    for position_x in (0, 1, 8, 20, 37, 56, 64, 71, 72, 255):
+        limits = m.Thresholds(position_x=position_x, position_y=0)
+        assert limits.limit_y == position_x
+        assert m.flag(0, position_x, 0, limits) == m.OK
+        assert m.flag(0, -position_x, 0, limits) == m.OK
+        if position_x < 72:
+            assert m.flag(0, position_x + 1, 0, limits) == m.POSITION_ERROR
+            assert m.flag(0, -position_x - 1, 0, limits) == m.POSITION_ERROR
+    # a y limit of 0 needs POSITION_X at 0 too
+    assert m.flag(0, 1, 0, m.Thresholds(position_x=0, position_y=0)) == m.POSITION_ERROR
+    assert m.flag(0, 1, 0, m.Thresholds(position_x=5, position_y=0)) == m.OK
+
+
+def test_each_axis_at_its_limit_and_one_past():
+    # offsets lie within -72 to +72, so the limits run from 0 to 71
+    for limit in range(72):
+        other = 71 - limit if limit != 71 else 1
+        on_x = m.Thresholds(position_x=limit, position_y=other)
+        # a y limit of 0 needs POSITION_X at 0 too
+        on_y = m.Thresholds(position_x=other, position_y=limit) if limit else m.Thresholds(position_x=0)
+        assert on_y.limit_y == limit
+        for sign in (1, -1):
+            assert m.flag(sign * limit, 0, 0, on_x) == m.OK
+            assert m.flag(sign * (limit + 1), 0, 0, on_x) == m.POSITION_ERROR
+            assert m.flag(0, sign * limit, 0, on_y) == m.OK
+            assert m.flag(0, sign * (limit + 1), 0, on_y) == m.POSITION_ERROR
+    # offsets of the full range within a limit of 72
+    wide = m.Thresholds(position_x=72, position_y=72)
+    assert m.flag(-72, 72, 0, wide) == m.OK
+
+
+def test_missing_keeps_precedence():
+    limits = m.Thresholds(position_x=2, missing=100, position_y=3)
+    assert m.flag(40, -40, 101, limits) == m.MISSING
+    assert m.flag(0, 0, 101, limits) == m.MISSING
+    assert m.flag(40, 0, 100, limits) == m.POSITION_ERROR
+    assert m.flag(2, 3, 100, limits) == m.OK
+
+
+def test_release_1_2_settings_unchanged():
+    # a THRESHOLD word with POSITION_Y at 0 flags as release 1.2 did with one limit
+    for position in (0, 4, 10, 33):
+        limits = m.decode_threshold(0x1800_0000 | position)
+        for offset_x in range(-72, 73, 3):
+            for offset_y in (-position - 1, -position, 0, position, position + 1):
+                expected = m.POSITION_ERROR if max(abs(offset_x), abs(offset_y)) > position else m.OK
+                assert m.flag(offset_x, offset_y, 0, limits) == expected
+
+
+def test_measure_with_separate_limits():
+    # box one pixel right and one pixel down
+    image = boxed(25, 17)
+    symbol = command(24, 16)
+    assert m.measure(image, WIDTH, HEIGHT, symbol, BOX, m.Thresholds(position_x=16, position_y=16)) == \
+        m.Measurement(m.OK, 16, 16, 0)
+    assert m.measure(image, WIDTH, HEIGHT, symbol, BOX, m.Thresholds(position_x=16, position_y=15)).status == \
+        m.POSITION_ERROR
+    assert m.measure(image, WIDTH, HEIGHT, symbol, BOX, m.Thresholds(position_x=15, position_y=16)).status == \
+        m.POSITION_ERROR
+    assert m.measure(image, WIDTH, HEIGHT, symbol, BOX, m.Thresholds(position_x=16, position_y=0)).status == \
+        m.OK
+
+
+def test_run_case_with_separate_limits():
+    # box two pixels down, searched once with the y limit from POSITION_X and once with its own
+    image = boxed(24, 18)
+    words = [m.command_word(command(24, 16, tag=1, last=1))]
+    follow = m.run_case([image], {0: BOX}, words, thresholds=m.Thresholds(position_x=32),
+                        width=WIDTH, height=HEIGHT)
+    own = m.run_case([image], {0: BOX}, words, thresholds=m.Thresholds(position_x=32, position_y=31),
+                     width=WIDTH, height=HEIGHT)
+    assert m.decode_result(follow[0])["status"] == m.OK
+    assert m.decode_result(own[0])["status"] == m.POSITION_ERROR
+    assert m.decode_result(own[0])["offset_y"] == 32
+
+
 def test_review_r4_numbers():
     sads = [[9000] * 9 for _ in range(9)]
     sads[4][4] = 0
