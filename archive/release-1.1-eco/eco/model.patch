--- a/model/pfr_model.py
+++ b/model/pfr_model.py
@@ -3,11 +3,13 @@
 # ----------------------------------------------------------------------------
 """Reference model of Murchison-PFR at its ports.
 
-The model predicts the content and order of every output beat and the error
-flags from the group configurations and the four input streams. It has no
-notion of cycles. Ready patterns on the outputs change only when beats
-appear, never their content or order, so ``run`` accepts a ready pattern and
-ignores it.
+The model predicts the content and order of every output beat, the error
+flags and the GROUP_RESULT word of every completed group from the group
+configurations and the four input streams. It has no notion of cycles, so it
+gives the value that GROUP_RESULT holds once the streams are idle, and not
+the groups that the register skips while groups complete faster than it is
+updated. Ready patterns on the outputs change only when beats appear, never
+their content or order, so ``run`` accepts a ready pattern and ignores it.
 """
 
 from __future__ import annotations
@@ -30,7 +32,7 @@
 # Register map
 # ============================================================================
 
-ID_VALUE = 0x50465201
+ID_VALUE = 0x50465202
 
 ADDR_ID = 0x000
 ADDR_CMD = 0x004
@@ -39,18 +41,37 @@
 ADDR_GROUP_ROWS = 0x010
 ADDR_GROUP_RID_BASE = 0x014
 ADDR_GROUP_COMBINE = 0x018
+ADDR_GROUP_RESULT = 0x01C
 
 CMD_COMMIT = 0x1
 CMD_CLEAR_ERRORS = 0x2
 
 COLUMN_STRIDE = 0x20
 
+RESULT_SELECTED_BITS = 17
+RESULT_VALID = 1 << 23
+RESULT_GROUP_SHIFT = 24
+
 
 def column_address(column: int, register: str) -> int:
     offsets = {"CTRL": 0x100, "LO": 0x104, "HI": 0x108, "EQ0": 0x10C, "EQ1": 0x110}
     return offsets[register] + COLUMN_STRIDE * column
 
 
+def group_result_word(group: int, selected: int) -> int:
+    """GROUP_RESULT of group number ``group`` since the core reset."""
+    if not 0 <= selected <= MAX_ROWS:
+        raise ValueError(f"selected rows {selected} out of range 0..{MAX_ROWS}")
+    return (group % 256) << RESULT_GROUP_SHIFT | RESULT_VALID | selected
+
+
+def decode_group_result(word: int) -> tuple[int, bool, int]:
+    """GROUP, VALID and SELECTED of a GROUP_RESULT word."""
+    if word >> RESULT_SELECTED_BITS & 0x3F:
+        raise ValueError(f"GROUP_RESULT {word:#010x} has bits 22:17 set")
+    return word >> RESULT_GROUP_SHIFT & 0xFF, bool(word & RESULT_VALID), word & ((1 << RESULT_SELECTED_BITS) - 1)
+
+
 class ModelError(Exception):
     """Raised where the specification leaves the result undefined."""
 
@@ -256,6 +277,12 @@
     groups_done: int = 0
     held_beats: list[int] = field(default_factory=lambda: [0] * COLUMNS)
     selections: list[list[bool]] = field(default_factory=list)
+    group_results: list[int] = field(default_factory=list)
+
+    @property
+    def group_result(self) -> int:
+        """GROUP_RESULT once the streams are idle, 0 before the first group."""
+        return self.group_results[-1] if self.group_results else 0
 
 
 # ============================================================================
@@ -422,15 +449,16 @@
 def run(groups: Sequence[GroupConfig],
         streams: Sequence[Sequence[InBeat]],
         ready: object = None) -> Result:
-    """Predict every output beat and the error flags.
+    """Predict every output beat, the error flags and the group results.
 
     ``groups`` are the configurations in commit order after a core reset.
     ``streams`` holds the beats of each of the four columns in order.
     ``ready`` may describe the output ready pattern and has no effect.
 
     A trailing group that is not complete on every column yields the full
-    beats of the row blocks that every column has received, and no last
-    beat. Code beats beyond the configured groups are counted as held.
+    beats of the row blocks that every column has received, no last beat and
+    no group result. Code beats beyond the configured groups are counted as
+    held.
     """
     del ready
     if len(streams) != COLUMNS:
@@ -456,6 +484,7 @@
         _run_group(config, parts, rows, complete, result)
         if not complete:
             break
+        result.group_results.append(group_result_word(index, sum(result.selections[-1])))
         result.groups_done += 1
     return result
 
--- a/model/test_pfr_model.py
+++ b/model/test_pfr_model.py
@@ -380,3 +380,98 @@
     tags = [int(line[:2], 16) for line in records]
     first_input = next(i for i, tag in enumerate(tags) if tag >= 0x10)
     assert all(tag >= 0x10 for tag in tags[first_input:])
+
+
+# ============================================================================
+# Group result
+# ============================================================================
+
+def bitmap_ones(result):
+    return sum(bin(beat.data).count("1") for beat in result.bmp)
+
+
+def row_ids(result):
+    return sum(beat.count for beat in result.rid)
+
+
+def test_release_1_1_registers():
+    assert pfr.ID_VALUE == 0x50465202
+    assert pfr.ADDR_GROUP_RESULT == 0x01C
+    assert pfr.ADDR_GROUP_RESULT not in dict(gen_vectors.first_group().register_writes())
+
+
+def test_group_result_word_fields():
+    assert pfr.group_result_word(0, 0) == 0x00800000
+    assert pfr.group_result_word(41, 65536) == 0x29810000
+    assert pfr.group_result_word(256 + 3, 7) == 0x03800007
+    assert pfr.decode_group_result(0x29810000) == (41, True, 65536)
+    assert pfr.decode_group_result(0) == (0, False, 0)
+    with pytest.raises(ValueError):
+        pfr.decode_group_result(0x00840000)
+    with pytest.raises(ValueError):
+        pfr.group_result_word(0, 65537)
+
+
+def test_group_result_counts_row_ids_and_bitmap_ones():
+    col0 = [row % 7 for row in range(300)]
+    config = group(300, col_en=0b0001, tests={0: ColumnConfig(width=8, range_en=True, lo=2, hi=4)})
+    result = pfr.run([config], streams_for(config, [col0] * 4))
+    selected = sum(1 for code in col0 if 2 <= code <= 4)
+    assert row_ids(result) == bitmap_ones(result) == selected
+    assert result.group_results == [pfr.group_result_word(0, selected)]
+    assert result.group_result == result.group_results[-1]
+
+
+def test_group_result_before_any_group_is_0():
+    assert pfr.Result().group_result == 0
+    config = group(20, widths=(32, 8, 8, 8), col_en=0)
+    streams = streams_for(config, [list(range(20))] * 4)
+    streams[0] = streams[0][:1]
+    result = pfr.run([config], streams)
+    assert result.groups_done == 0
+    assert result.group_results == []
+    assert result.group_result == 0
+
+
+def test_group_result_of_group_with_no_row():
+    config = group(5, col_en=0b0001, tests={0: ColumnConfig(width=8, eq0_en=True, eq0=200)})
+    result = pfr.run([config], streams_for(config, [[1, 2, 3, 4, 5]] * 4))
+    assert result.group_result == 0x00800000
+    assert pfr.decode_group_result(result.group_result) == (0, True, 0)
+
+
+def test_group_result_of_full_group_every_row():
+    config = group(pfr.MAX_ROWS, widths=(1, 1, 1, 1), col_en=0)
+    result = pfr.run([config], streams_for(config, [[0] * pfr.MAX_ROWS] * 4))
+    assert row_ids(result) == bitmap_ones(result) == pfr.MAX_ROWS
+    assert result.group_result == 0x00810000
+
+
+def test_group_results_back_to_back_none_then_every_row():
+    none = group(24, col_en=0, combine_or=True)
+    every = group(24, col_en=0, combine_or=False)
+    codes = [list(range(24))] * 4
+    streams = [a + b + c for a, b, c in zip(streams_for(none, codes), streams_for(every, codes),
+                                            streams_for(none, codes))]
+    result = pfr.run([none, every, none], streams)
+    assert result.group_results == [0x00800000, 0x01800018, 0x02800000]
+
+
+def test_group_number_counts_modulo_256():
+    config = group(1, col_en=0)
+    streams = [pfr.code_beats([0], 8) * 258 for _ in range(4)]
+    result = pfr.run([config] * 258, streams)
+    assert len(result.group_results) == 258
+    assert [pfr.decode_group_result(word)[0] for word in result.group_results[254:]] == [254, 255, 0, 1]
+    assert result.group_result == 0x01800001
+
+
+def test_trailing_incomplete_group_keeps_last_result():
+    first = group(8, widths=(32, 8, 8, 8), col_en=0)
+    second = group(16, widths=(32, 8, 8, 8), col_en=0)
+    streams = [a + b for a, b in zip(streams_for(first, [list(range(8))] * 4),
+                                      streams_for(second, [list(range(16))] * 4))]
+    streams[0] = streams[0][:-1]
+    result = pfr.run([first, second], streams)
+    assert result.groups_done == 1
+    assert result.group_results == [0x00800008]
