deliberate test bug: a row at or beyond 2048 sets error bit 1 but not bit 2

--- a/model/yucay_model.py
+++ b/model/yucay_model.py
@@ -403,7 +403,7 @@
                     continue
                 value, column, row = (int(word) for word in s.olr_data[index, 4 * i:4 * i + 3])
                 outside = column >= tile.columns or row >= MAX_ROWS
-                unused = self.eco and tile.rows <= row
+                unused = self.eco and tile.rows <= row < MAX_ROWS
                 if outside:
                     tile.bits_own |= OUTLIER_ERROR
                 if unused:
