# -----------------------------------------------------------------------------
# txseq_shot_model.patch  Release 1.3 shot index, model and frame cases
# -----------------------------------------------------------------------------

--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -522,34 +522,66 @@
     return "\n".join(lines) + "\n"
 
 
+def without_shot(words):
+    return [word & ~model.SHOT_FIELD for word in words]
+
+
 def build(case):
+    """Case and summary text, and the case text of a model without the shot index."""
     surface, overflow_flag = model.store_surface(case.stream)
     laws = focal_laws(case, surface) if case.config.mode == model.MODE_FOCAL else {}
     words = model.frame(case.config, surface)
     more_words = [model.frame(case.config, model.store_surface(points)[0]) for points in case.more]
     check_case(case, surface, overflow_flag, laws)
-    return hex_text(case, words, more_words), summary_text(case, surface, overflow_flag, laws, words)
+    released = hex_text(case, without_shot(words), [without_shot(laws) for laws in more_words])
+    return hex_text(case, words, more_words), summary_text(case, surface, overflow_flag, laws, words), released
+
 
+# A case file written before the shot index may differ from the model in
+# bits 30:25 of its law words alone. It is then rewritten, and any other
+# difference stops the run, so that no released expectation moves silently.
+def add_file(path, text, released):
+    """Write a missing or released file; 'kept', 'added', 'upgraded' or 'stale'."""
+    if not path.is_file():
+        path.parent.mkdir(parents=True, exist_ok=True)
+        path.write_text(text)
+        return "added"
+    present = path.read_text()
+    if present == text:
+        return "kept"
+    if present == released:
+        path.write_text(text)
+        return "upgraded"
+    return "stale"
 
-def main():
+
+def main(argv=None):
     parser = argparse.ArgumentParser(description="Write or check the testbench frame cases.")
     parser.add_argument("--out", type=Path, default=CASE_DIR, help="case directory")
     parser.add_argument("--check", action="store_true",
                         help="compare the files in the case directory with the model instead of writing")
     parser.add_argument("--add", action="store_true",
-                        help="write only missing files, and fail if a file present differs from the model")
-    args = parser.parse_args()
+                        help="write missing files, give released ones the shot index, and fail on any other change")
+    args = parser.parse_args(argv)
 
     stale = []
+    upgraded = []
     expected = set()
     for make_case in CASES:
         case = make_case()
-        for suffix, text in zip((".hex", ".txt"), build(case)):
+        hex_case, summary, released = build(case)
+        for suffix, text, before in ((".hex", hex_case, released), (".txt", summary, summary)):
             path = args.out / (case.name + suffix)
             expected.add(path.name)
-            if args.check or (args.add and path.is_file()):
+            if args.check:
                 if not path.is_file() or path.read_text() != text:
                     stale.append(path.name)
+            elif args.add:
+                result = add_file(path, text, before)
+                if result == "stale":
+                    stale.append(path.name)
+                elif result == "upgraded":
+                    upgraded.append(path.name)
             else:
                 args.out.mkdir(parents=True, exist_ok=True)
                 path.write_text(text)
@@ -563,8 +595,11 @@
         print(f"gen_cases: {len(expected)} files match the model")
     elif stale:
         for name in stale:
-            print(f"gen_cases: {name} is present and does not match the model", file=sys.stderr)
+            print(f"gen_cases: {name} is present and differs from the model beyond the shot index",
+                  file=sys.stderr)
         return 1
+    elif args.add:
+        print(f"gen_cases: {len(upgraded)} files given the shot index: {' '.join(upgraded) or 'none'}")
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -160,7 +160,7 @@
     assert len(shots) == 256
     assert shots[0][63] == 0x01BF003C
     assert shots[64][63] == 0x01BF003B
-    assert shots[65][3] == 0x00C30001
+    assert shots[65][3] == 0x02C30001
     assert shots[128][0] == 0x0080003C
     assert shots[128][63] == 0x01BF0000
 
@@ -169,9 +169,9 @@
     config = model.Config(mode=model.MODE_FMC, foc_nx=3, foc_nz=2)
     words = model.frame(config)
     assert len(words) == 4096
-    assert words[5 * 64 + 5] == 0x00850000
-    assert words[5 * 64 + 4] == 0x00040000
-    assert words[5 * 64 + 63] == 0x013F0000
+    assert words[5 * 64 + 5] == 0x0A850000
+    assert words[5 * 64 + 4] == 0x0A040000
+    assert words[5 * 64 + 63] == 0x0B3F0000
 
 
 # -----------------------------------------------------------------------------
@@ -181,6 +181,8 @@
 def test_pack_word():
     assert model.pack_word(0x1234, 63, 1, 1, 1) == 0x01FF1234
     assert model.pack_word(0, 0, 0, 1, 0) == 0x00800000
+    assert model.pack_word(0x1234, 63, 1, 1, 1, 63) == 0x7FFF1234
+    assert model.pack_word(0, 0, 0, 0, 0, 1) == 0x02000000
 
 
 def test_register_round_trip():
@@ -235,3 +237,66 @@
         words = model.frame(config, [model.pack_point(0, 3 * 64)])
         assert not any(word & (1 << 23) for word in words)
         assert words[63] & (1 << 24)
+
+
+# -----------------------------------------------------------------------------
+# Shot index
+# -----------------------------------------------------------------------------
+
+def shot_field(word):
+    return (word >> 25) & 0x3F
+
+
+def test_shot_index_in_every_mode():
+    surface = [model.pack_point(0, 3 * 64)]
+    for mode in (model.MODE_FOCAL, model.MODE_HADAMARD, model.MODE_FMC):
+        config = line_array_config(mode=mode, foc_z0=7 * MM, foc_nz=2, elem_mask=0x8000_0000_0000_0001)
+        shots = model.frame_shots(config, surface)
+        for index, words in enumerate(shots):
+            shot = 0 if mode == model.MODE_FOCAL else index % 64
+            assert [shot_field(word) for word in words] == [shot] * 64
+            assert not any(word >> 31 for word in words)
+
+
+def test_shot_index_alone_changes_the_words():
+    # Without bits 30:25 every word is the release 1.1 word
+    config = line_array_config(mode=model.MODE_HADAMARD, foc_z0=-3 * MM, elem_mask=0xF0F0_0000_0000_0F0F)
+    fires = model.element_fires(config)
+    delay = model.hadamard_delay(config, 0, 0)
+    for shot, words in enumerate(model.frame_shots(config)):
+        old = [(int(delay[e]) | (e << 16) | (int(model.hadamard_polarity(shot)[e]) << 22)
+                | (int(fires[e]) << 23) | ((e == 63) << 24)) for e in range(64)]
+        assert [word & ~model.SHOT_FIELD for word in words] == old
+
+
+# -----------------------------------------------------------------------------
+# Case files of a model without the shot index
+# -----------------------------------------------------------------------------
+
+def test_released_case_gains_the_shot_index(tmp_path):
+    import gen_cases
+    text, _, released = gen_cases.build(gen_cases.fmc())
+    path = tmp_path / "fmc.hex"
+    path.write_text(released)
+    assert released != text
+    assert gen_cases.add_file(path, text, released) == "upgraded"
+    assert path.read_text() == text
+    assert gen_cases.add_file(path, text, released) == "kept"
+
+
+def test_released_case_with_another_change_stops(tmp_path):
+    import gen_cases
+    text, _, released = gen_cases.build(gen_cases.hadamard())
+    lines = released.splitlines(keepends=True)
+    index = len(lines) - 3
+    lines[index] = f"{int(lines[index], 16) ^ 1:08X}\n"
+    path = tmp_path / "hadamard.hex"
+    path.write_text("".join(lines))
+    assert gen_cases.add_file(path, text, released) == "stale"
+    assert path.read_text() == "".join(lines)
+
+
+def test_focal_case_is_unchanged():
+    import gen_cases
+    text, _, released = gen_cases.build(gen_cases.focal_short())
+    assert text == released
--- a/model/txseq_model.py
+++ b/model/txseq_model.py
@@ -23,6 +23,9 @@
 MASKED_SUM = 0x1FFFF
 MASK_ALL   = (1 << ELEMENTS) - 1
 
+SHOT_SHIFT = 25
+SHOT_FIELD = 0x3F << SHOT_SHIFT
+
 REG_CAP         = 0x000
 REG_CTRL        = 0x004
 REG_STATUS      = 0x008
@@ -306,19 +309,20 @@
 # Law words
 # -----------------------------------------------------------------------------
 
-def pack_word(delay, element, polarity, enable, last):
+def pack_word(delay, element, polarity, enable, last, shot=0):
     return ((int(delay) & 0xFFFF)
             | ((int(element) & 0x3F) << 16)
             | ((int(polarity) & 1) << 22)
             | ((int(enable) & 1) << 23)
-            | ((int(last) & 1) << 24))
+            | ((int(last) & 1) << 24)
+            | ((int(shot) & 0x3F) << SHOT_SHIFT))
 
 
-def shot_words(delay, polarity, enable):
+def shot_words(delay, polarity, enable, shot=0):
     delay = np.broadcast_to(delay, ELEMENTS)
     polarity = np.broadcast_to(polarity, ELEMENTS)
     enable = np.broadcast_to(enable, ELEMENTS)
-    return [pack_word(delay[e], e, polarity[e], enable[e], e == ELEMENTS - 1)
+    return [pack_word(delay[e], e, polarity[e], enable[e], e == ELEMENTS - 1, shot)
             for e in range(ELEMENTS)]
 
 
@@ -335,7 +339,7 @@
     """Every shot of one frame in drain order, as lists of 64 words."""
     fires = element_fires(config)
     if config.mode == MODE_FMC:
-        return [shot_words(0, 0, full_matrix_enable(shot) & fires) for shot in range(ELEMENTS)]
+        return [shot_words(0, 0, full_matrix_enable(shot) & fires, shot) for shot in range(ELEMENTS)]
 
     shots = []
     for column in range(config.foc_nx):
@@ -345,7 +349,7 @@
                 shots.append(shot_words(law.delay, 0, fires))
             elif config.mode == MODE_HADAMARD:
                 delay = hadamard_delay(config, column, row)
-                shots.extend(shot_words(delay, hadamard_polarity(shot), fires) for shot in range(ELEMENTS))
+                shots.extend(shot_words(delay, hadamard_polarity(shot), fires, shot) for shot in range(ELEMENTS))
             else:
                 raise ValueError(f"mode {config.mode} is refused by the block")
     return shots
