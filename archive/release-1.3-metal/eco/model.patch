--- a/model/pfr_model.py
+++ b/model/pfr_model.py
@@ -32,7 +32,7 @@
 # Register map
 # ============================================================================
 
-ID_VALUE = 0x50465203
+ID_VALUE = 0x50465204
 
 ADDR_ID = 0x000
 ADDR_CMD = 0x004
@@ -46,6 +46,9 @@
 CMD_COMMIT = 0x1
 CMD_CLEAR_ERRORS = 0x2
 
+ERROR_RO_WRITE = 0x8
+READ_ONLY_ADDRESSES = (ADDR_ID, ADDR_STATUS, ADDR_ERROR, ADDR_GROUP_RESULT)
+
 COLUMN_STRIDE = 0x20
 
 RESULT_SELECTED_BITS = 17
@@ -72,6 +75,20 @@
     return word >> RESULT_GROUP_SHIFT & 0xFF, bool(word & RESULT_VALID), word & ((1 << RESULT_SELECTED_BITS) - 1)
 
 
+def ro_write_flag(writes: Iterable[tuple[int, int]], flag: bool = False) -> bool:
+    """ERROR.RO_WRITE after bus writes made while BUSY reads 0.
+
+    A write to ID, STATUS, ERROR or GROUP_RESULT sets the flag and a CMD
+    write with CLEAR_ERRORS clears it. A reset of the core leaves it as it is.
+    """
+    for address, value in writes:
+        if address == ADDR_CMD and value & CMD_CLEAR_ERRORS:
+            flag = False
+        elif address in READ_ONLY_ADDRESSES:
+            flag = True
+    return flag
+
+
 class ModelError(Exception):
     """Raised where the specification leaves the result undefined."""
 
@@ -102,6 +119,10 @@
                 raise ValueError(f"{name} {value:#x} is not a 32-bit value")
 
     @property
+    def tested(self) -> bool:
+        return self.range_en or self.eq0_en or self.eq1_en or self.dict_en
+
+    @property
     def ctrl(self) -> int:
         return ((self.width - 1)
                 | self.range_en << 8
@@ -399,7 +420,7 @@
         result = True
     if result is None:
         return None
-    return result != col.invert
+    return result != (col.invert and col.tested)
 
 
 def combine(config: GroupConfig, preds: Sequence[bool | None]) -> bool | None:
--- a/model/test_pfr_model.py
+++ b/model/test_pfr_model.py
@@ -395,7 +395,7 @@
 
 
 def test_release_1_1_registers():
-    assert pfr.ID_VALUE == 0x50465203
+    assert pfr.ID_VALUE == 0x50465204
     assert pfr.ADDR_GROUP_RESULT == 0x01C
     assert pfr.ADDR_GROUP_RESULT not in dict(gen_vectors.first_group().register_writes())
 
@@ -475,3 +475,75 @@
     result = pfr.run([first, second], streams)
     assert result.groups_done == 1
     assert result.group_results == [0x00800008]
+
+
+# ============================================================================
+# Release 1.3
+# ============================================================================
+
+def test_release_1_3_revision():
+    assert pfr.ID_VALUE == 0x50465204
+    assert pfr.ID_VALUE & 0xFF == 0x04
+
+
+def test_invert_without_a_test_passes_every_row():
+    codes = [[0, 1, 2, 3, 4, 5, 6, 7]] * 4
+    untested = group(8, col_en=0b0001, tests={0: ColumnConfig(width=8, invert=True)})
+    result = pfr.run([untested], streams_for(untested, codes))
+    assert result.selections == [[True] * 8]
+    assert slots(result.rid) == [list(range(8))]
+
+    # OR with one untested inverted column selects every row too
+    either = group(8, col_en=0b0011, combine_or=True,
+                   tests={0: ColumnConfig(width=8, invert=True),
+                          1: ColumnConfig(width=8, eq0_en=True, eq0=3)})
+    result = pfr.run([either], streams_for(either, codes))
+    assert result.selections == [[True] * 8]
+
+
+def test_invert_with_each_test_alone():
+    codes = [[0, 1, 2, 3, 4, 5, 6, 7]] * 4
+    tests = {
+        "range": ColumnConfig(width=8, range_en=True, invert=True, lo=2, hi=5),
+        "eq0": ColumnConfig(width=8, eq0_en=True, invert=True, eq0=2),
+        "eq1": ColumnConfig(width=8, eq1_en=True, invert=True, eq1=5),
+        "dict": ColumnConfig(width=8, dict_en=True, invert=True),
+    }
+    expected = {
+        "range": [True, True, False, False, False, False, True, True],
+        "eq0": [True, True, False, True, True, True, True, True],
+        "eq1": [True, True, True, True, True, False, True, True],
+        "dict": [True, False, True, False, True, False, True, False],
+    }
+    for name, col in tests.items():
+        config = group(8, col_en=0b0001, tests={0: col})
+        dictionaries = {0: [1, 3, 5, 7]} if col.dict_en else None
+        result = pfr.run([config], streams_for(config, codes, dictionaries))
+        assert result.selections == [expected[name]], name
+
+
+def test_cfg_data_keeps_invert_of_an_untested_column():
+    col = ColumnConfig(width=8, invert=True)
+    assert not col.tested
+    assert group(8, tests={0: col}).cfg_data(0) >> 149 == 0b10000
+
+
+def test_ro_write_set_by_each_read_only_register():
+    for address in (pfr.ADDR_ID, pfr.ADDR_STATUS, pfr.ADDR_ERROR, pfr.ADDR_GROUP_RESULT):
+        assert pfr.ro_write_flag([(address, 0xFFFFFFFF)]), hex(address)
+    assert pfr.ERROR_RO_WRITE == 1 << 3
+
+
+def test_ro_write_not_set_by_other_addresses():
+    writes = gen_vectors.first_group().register_writes()
+    writes += [(pfr.ADDR_CMD, pfr.CMD_COMMIT), (0x020, 0xFFFFFFFF), (0x114, 0), (0x3FC, 1)]
+    assert not pfr.ro_write_flag(writes)
+
+
+def test_ro_write_sticky_until_clear_errors():
+    writes = [(pfr.ADDR_STATUS, 0), (pfr.ADDR_GROUP_ROWS, 7), (pfr.ADDR_CMD, pfr.CMD_COMMIT)]
+    assert pfr.ro_write_flag(writes)
+    assert not pfr.ro_write_flag(writes + [(pfr.ADDR_CMD, pfr.CMD_CLEAR_ERRORS)])
+    assert not pfr.ro_write_flag(writes + [(pfr.ADDR_CMD, pfr.CMD_CLEAR_ERRORS | pfr.CMD_COMMIT)])
+    assert pfr.ro_write_flag([(pfr.ADDR_CMD, pfr.CMD_CLEAR_ERRORS), (pfr.ADDR_ID, 0)])
+    assert pfr.ro_write_flag([], flag=True)
