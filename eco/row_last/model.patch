diff --git a/model/xcorr_model.py b/model/xcorr_model.py
index 4e9a0b2..92b7cdb 100644
--- a/model/xcorr_model.py
+++ b/model/xcorr_model.py
@@ -26,6 +26,8 @@ WORD_BYTES = 16
 
 # Register map
 REG_CTRL = 0x00
+CTRL_ENABLE = 0x1
+CTRL_ROW_LAST = 0x2
 REG_COMMIT = 0x04
 REG_PREV = (0x40, 0x44, 0x48, 0x4C)
 REG_NEXT = (0x50, 0x54, 0x58, 0x5C)
@@ -114,6 +116,7 @@ class FrameSet:
     seed: tuple
     threshold_pr: int
     threshold_dr: int
+    row_last: bool = False
 
     def window_origin(self, column, row):
         return self.x0 + column * self.step_x, self.y0 + row * self.step_y
@@ -128,13 +131,15 @@ def grid_size_ok(address, data):
 class Registers:
     def __init__(self):
         self.enable = False
+        self.row_last = False
         self.committed = False
         self.pending = {address: 0 for address in PENDING_MASKS}
         self.pending[REG_GRID_SIZE] = 0x00010001
 
     def write(self, address, data):
         if address == REG_CTRL:
-            self.enable = bool(data & 1)
+            self.enable = bool(data & CTRL_ENABLE)
+            self.row_last = bool(data & CTRL_ROW_LAST)
         elif address == REG_COMMIT:
             self.committed |= bool(data & 1)
         elif address in PENDING_MASKS and not self.committed and grid_size_ok(address, data):
@@ -160,6 +165,7 @@ class Registers:
             seed=(signed(regs[REG_SEED], 16), signed(regs[REG_SEED] >> 16, 16)),
             threshold_pr=regs[REG_THRESHOLD_PR],
             threshold_dr=regs[REG_THRESHOLD_DR],
+            row_last=self.row_last,
         )
 
 
@@ -392,6 +398,7 @@ class Window:
     written: bool = False
     word: int = 0
     last: bool = False
+    row_last: bool = False
 
 
 def issue_window(memory, frame_set, frame, column, row, tag, predictor, source):
@@ -409,7 +416,10 @@ def raster(frame_sets):
                 yield frame, column, row
 
 
-def run(memory, frame_sets, limit=None):
+# A window carries CTRL.ROW_LAST as it stood when its set was adopted, which holds when software
+# writes CTRL only while STATUS.BUSY reads 0. For a write during a frame, row_last maps each issue
+# index to the value that the window carries.
+def run(memory, frame_sets, limit=None, row_last=None):
     table = PredictorTable()
     outstanding = deque()
     fitted = set()
@@ -423,7 +433,7 @@ def run(memory, frame_sets, limit=None):
         if window.fit.valid:
             window.written = table.write(window.column, (window.fit.vx, window.fit.vy), window.tag)
         window.word = result_word(window.fit, window.column, window.row)
-        window.last = window.column == frame_set.cols - 1 and window.row == frame_set.rows - 1
+        window.last = window.column == frame_set.cols - 1 and (window.row == frame_set.rows - 1 or window.row_last)
         fitted.add((window.frame, window.column, window.row))
         windows.append(window)
 
@@ -443,7 +453,9 @@ def run(memory, frame_sets, limit=None):
             fit_oldest()
 
         predictor, source = table.lookup(column, row, frame_set.seed)
-        outstanding.append(issue_window(memory, frame_set, frame, column, row, table.tag, predictor, source))
+        window = issue_window(memory, frame_set, frame, column, row, table.tag, predictor, source)
+        window.row_last = frame_set.row_last if row_last is None else row_last(issued)
+        outstanding.append(window)
 
     while outstanding:
         fit_oldest()
@@ -484,11 +496,11 @@ def load_expected(path):
     return words[1:1 + words[0]]
 
 
-def run_case(folder):
+def run_case(folder, row_last=None):
     folder = Path(folder)
     memory = load_frames(folder / "frames.hex")
     frame_sets, wait_count = frame_sets_from_config(load_config(folder / "config.hex"))
-    return frame_sets, run(memory, frame_sets, wait_count)
+    return frame_sets, run(memory, frame_sets, wait_count, row_last)
 
 
 # =============================================================================
@@ -519,10 +531,18 @@ def main():
     parser = argparse.ArgumentParser(description="Run the reference model on a test case folder.")
     parser.add_argument("case", help="folder holding frames.hex, config.hex and expected.hex")
     parser.add_argument("--planes", action="store_true", help="also print every correlation plane, row dy by column dx, hex")
+    parser.add_argument("--row-last-from", type=int, metavar="N",
+                        help="windows issued from the Nth on (counting from 0) carry CTRL.ROW_LAST = 1, "
+                             "as after a write of the bit during a frame")
     arguments = parser.parse_args()
 
+    row_last = None
+    if arguments.row_last_from is not None:
+        first = arguments.row_last_from
+        row_last = lambda issued: issued >= first
+
     folder = Path(arguments.case)
-    _, windows = run_case(folder)
+    _, windows = run_case(folder, row_last)
     for window in windows:
         print(describe(window, arguments.planes))
 
