# -----------------------------------------------------------------------------
# txseq_mask_model.patch  Release 1.1 element mask, model and frame cases
# -----------------------------------------------------------------------------

--- a/model/txseq_model.py
+++ b/model/txseq_model.py
@@ -21,6 +21,7 @@
 
 TIME_MAX   = 0xFFFF
 MASKED_SUM = 0x1FFFF
+MASK_ALL   = (1 << ELEMENTS) - 1
 
 REG_CAP         = 0x000
 REG_CTRL        = 0x004
@@ -38,6 +39,8 @@
 REG_FOC_N       = 0x034
 REG_SLOWNESS    = 0x038
 REG_WINDOW      = 0x03C
+REG_MASK_LO     = 0x040
+REG_MASK_HI     = 0x044
 
 REGISTER_NAMES = {
     REG_MODE:     "MODE",
@@ -52,6 +55,8 @@
     REG_FOC_N:    "FOC_N",
     REG_SLOWNESS: "SLOWNESS",
     REG_WINDOW:   "WINDOW",
+    REG_MASK_LO:  "ELEM_MASK_LO",
+    REG_MASK_HI:  "ELEM_MASK_HI",
 }
 
 
@@ -81,10 +86,11 @@
     slow_part:     int = 0
     win_base:      int = 0
     win_step:      int = 0
+    elem_mask:     int = 0
 
     def register_writes(self):
         fields24 = 0xFFFFFF
-        return [
+        writes = [
             (REG_MODE,     self.mode & 0x3),
             (REG_ELEM_X0,  self.elem_x0 & fields24),
             (REG_ELEM_Z0,  self.elem_z0 & fields24),
@@ -99,6 +105,13 @@
             (REG_WINDOW,   (self.win_base & 0xFFFF) | ((self.win_step & 0xFFFF) << 16)),
         ]
 
+        # A clear mask is the reset value, so it is not written and the
+        # release 1.0 write lists stay as they were.
+        if self.elem_mask & MASK_ALL:
+            writes += [(REG_MASK_LO, self.elem_mask & 0xFFFFFFFF),
+                       (REG_MASK_HI, (self.elem_mask >> 32) & 0xFFFFFFFF)]
+        return writes
+
     @classmethod
     def from_registers(cls, writes):
         regs = dict(writes)
@@ -121,6 +134,7 @@
             slow_part=(slowness >> 16) & 0xFFFF,
             win_base=int(to_signed(window, 16)),
             win_step=int(to_signed(window >> 16, 16)),
+            elem_mask=(regs.get(REG_MASK_LO, 0) & 0xFFFFFFFF) | ((regs.get(REG_MASK_HI, 0) & 0xFFFFFFFF) << 32),
         )
 
 
@@ -312,20 +326,26 @@
 # Frame
 # -----------------------------------------------------------------------------
 
+def element_fires(config):
+    """1 for each element that the frame's mask leaves enabled."""
+    return np.array([1 - ((config.elem_mask >> element) & 1) for element in range(ELEMENTS)], dtype=np.int64)
+
+
 def frame_shots(config, surface=()):
     """Every shot of one frame in drain order, as lists of 64 words."""
+    fires = element_fires(config)
     if config.mode == MODE_FMC:
-        return [shot_words(0, 0, full_matrix_enable(shot)) for shot in range(ELEMENTS)]
+        return [shot_words(0, 0, full_matrix_enable(shot) & fires) for shot in range(ELEMENTS)]
 
     shots = []
     for column in range(config.foc_nx):
         for row in range(config.foc_nz):
             if config.mode == MODE_FOCAL:
                 law = focal_law(config, surface, column, row)
-                shots.append(shot_words(law.delay, 0, 1))
+                shots.append(shot_words(law.delay, 0, fires))
             elif config.mode == MODE_HADAMARD:
                 delay = hadamard_delay(config, column, row)
-                shots.extend(shot_words(delay, hadamard_polarity(shot), 1) for shot in range(ELEMENTS))
+                shots.extend(shot_words(delay, hadamard_polarity(shot), fires) for shot in range(ELEMENTS))
             else:
                 raise ValueError(f"mode {config.mode} is refused by the block")
     return shots
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -262,8 +262,66 @@
                 notes=["After the stream STATUS must read srf_count 256, srf_valid 1 and srf_overflow 1."])
 
 
+# -----------------------------------------------------------------------------
+# Element mask
+# -----------------------------------------------------------------------------
+
+# MASK_A has bits 0 and 63 set and every byte mixed, so that its complement
+# differs from it in every byte lane of both registers.
+MASK_DEAD = (1 << 0) | (1 << 9) | (1 << 31) | (1 << 32) | (1 << 50) | (1 << 63)
+MASK_A    = 0x9A5C_36E1_7B08_D4C3
+MASK_B    = MASK_A ^ model.MASK_ALL
+MASK_MIX  = (MASK_A & 0xFFFF_FFFF) | (MASK_B & ~0xFFFF_FFFF & model.MASK_ALL)
+
+
+def with_mask(base, name, title, mask, **changes):
+    case = base()
+    return replace(case, name=name, title=title, config=replace(case.config, elem_mask=mask, **changes),
+                   notes=[])
+
+
+def mask_workload():
+    return with_mask(workload, "mask_workload",
+                     "The workload with elements 0, 9, 31, 32, 50 and 63 masked.", MASK_DEAD)
+
+
+def mask_focal_all():
+    return with_mask(focal_short, "mask_focal_all", "Two focal laws with all 64 elements masked.",
+                     model.MASK_ALL)
+
+
+def mask_hadamard_a():
+    return with_mask(hadamard, "mask_hadamard_a", "The Hadamard frame under mask A, elements 0 and 63 included.",
+                     MASK_A)
+
+
+def mask_hadamard_b():
+    return with_mask(hadamard, "mask_hadamard_b", "The Hadamard frame under mask B, the complement of mask A.",
+                     MASK_B)
+
+
+def mask_hadamard_mix():
+    return with_mask(hadamard, "mask_hadamard_mix",
+                     "The Hadamard frame under the low half of mask A and the high half of mask B.", MASK_MIX)
+
+
+def mask_hadamard_all():
+    return with_mask(hadamard, "mask_hadamard_all", "One Hadamard law with all 64 elements masked.",
+                     model.MASK_ALL, foc_nz=1)
+
+
+def mask_fmc():
+    return with_mask(fmc, "mask_fmc", "The full-matrix frame under mask A.", MASK_A)
+
+
+def mask_fmc_all():
+    return with_mask(fmc, "mask_fmc_all", "The full-matrix frame with all 64 elements masked.", model.MASK_ALL)
+
+
 CASES = [workload, focal_short, focal_full, focal_clamp, focal_tie, focal_sat, focal_range,
-         focal_round, masking, hadamard, fmc, overflow]
+         focal_round, masking, hadamard, fmc, overflow,
+         mask_workload, mask_focal_all, mask_hadamard_a, mask_hadamard_b, mask_hadamard_mix,
+         mask_hadamard_all, mask_fmc, mask_fmc_all]
 
 
 # -----------------------------------------------------------------------------
@@ -347,6 +405,8 @@
             require((model.focal_law(case.config, unmasked, 0, 0).delay
                      != model.focal_law(case.config, points, 0, 0).delay).any(), case,
                     f"a decoy that wins past {length} points")
+    elif name.startswith("mask_"):
+        check_mask(case, surface)
     elif name == "overflow":
         require(count == 256, case, "a full store")
         require([laws[(c, 0)].base for c in range(3)] == [0, 64, 192], case, "windows at both ends")
@@ -357,6 +417,26 @@
             require((other.delay != laws[(column, 0)].delay).any(), case, "a law that shows a stored point 257")
 
 
+def check_mask(case, surface):
+    """Masked words differ from the clear frame in their enable bit alone."""
+    mask = case.config.elem_mask
+    require(mask != 0, case, "a mask")
+    if case.name == "mask_hadamard_b":
+        require(mask == MASK_A ^ model.MASK_ALL, case, "the complement of mask A")
+    elif case.name == "mask_hadamard_mix":
+        require(mask & 0xFFFF_FFFF == MASK_A & 0xFFFF_FFFF and mask >> 32 == MASK_B >> 32, case,
+                "the halves of two masks")
+    else:
+        require(mask & 1 and mask >> 63, case, "elements 0 and 63 masked")
+    words = model.frame(case.config, surface)
+    clear = model.frame(replace(case.config, elem_mask=0), surface)
+    enable = 1 << 23
+    for index, (word, plain) in enumerate(zip(words, clear)):
+        masked = (mask >> (index % model.ELEMENTS)) & 1
+        require(word == (plain & ~enable if masked else plain), case, f"the mask on word {index}")
+    require(any(word != plain for word, plain in zip(words, clear)), case, "a masked element that fires")
+
+
 # -----------------------------------------------------------------------------
 # File writers
 # -----------------------------------------------------------------------------
@@ -404,6 +484,9 @@
         ("Points stored", str(len(surface))),
         ("srf_overflow", "1" if overflow_flag else "0"),
     ]
+    if config.elem_mask:
+        masked = [e for e in range(model.ELEMENTS) if (config.elem_mask >> e) & 1]
+        rows += [("Element mask", f"0x{config.elem_mask:016X}"), ("Elements masked", str(len(masked)))]
     if config.mode == model.MODE_FOCAL:
         bases = [laws[(c, 0)].base for c in range(config.foc_nx)]
         times = np.concatenate([law.sums.ravel() for law in laws.values()])
@@ -432,8 +515,10 @@
             lines.append(f"  {index:2d}  {len(points):3d} points")
 
     lines += ["", "Register writes, in order:", ""]
-    for address, data in config.register_writes():
-        lines.append(f"  0x{address:03X}  {model.REGISTER_NAMES[address]:<9} 0x{data:08X}")
+    writes = config.register_writes()
+    name_width = max([9] + [len(model.REGISTER_NAMES[address]) + 1 for address, _ in writes])
+    for address, data in writes:
+        lines.append(f"  0x{address:03X}  {model.REGISTER_NAMES[address]:<{name_width}} 0x{data:08X}")
     return "\n".join(lines) + "\n"
 
 
@@ -451,6 +536,8 @@
     parser.add_argument("--out", type=Path, default=CASE_DIR, help="case directory")
     parser.add_argument("--check", action="store_true",
                         help="compare the files in the case directory with the model instead of writing")
+    parser.add_argument("--add", action="store_true",
+                        help="write only missing files, and fail if a file present differs from the model")
     args = parser.parse_args()
 
     stale = []
@@ -460,7 +547,7 @@
         for suffix, text in zip((".hex", ".txt"), build(case)):
             path = args.out / (case.name + suffix)
             expected.add(path.name)
-            if args.check:
+            if args.check or (args.add and path.is_file()):
                 if not path.is_file() or path.read_text() != text:
                     stale.append(path.name)
             else:
@@ -474,6 +561,10 @@
         if stale or extra:
             return 1
         print(f"gen_cases: {len(expected)} files match the model")
+    elif stale:
+        for name in stale:
+            print(f"gen_cases: {name} is present and does not match the model", file=sys.stderr)
+        return 1
     return 0
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -190,3 +190,48 @@
     assert dict(writes)[model.REG_WINDOW] == 0x464DFFE2
     assert dict(writes)[model.REG_FOC_N] == 0x0203
     assert model.Config.from_registers(writes).register_writes() == writes
+
+
+# -----------------------------------------------------------------------------
+# Element mask
+# -----------------------------------------------------------------------------
+
+def test_mask_registers():
+    config = model.Config(mode=1, elem_mask=0x8000_0001_0000_0001)
+    writes = dict(config.register_writes())
+    assert writes[model.REG_MASK_LO] == 0x0000_0001
+    assert writes[model.REG_MASK_HI] == 0x8000_0001
+    assert model.Config.from_registers(writes.items()).elem_mask == 0x8000_0001_0000_0001
+    assert model.REG_MASK_LO not in dict(model.Config().register_writes())
+
+
+def test_mask_clears_enable_only():
+    # Elements 0 and 63 masked; the delays keep the maximum over all 64
+    config = line_array_config(foc_z0=7 * MM)
+    surface = [model.pack_point(0, 3 * 64)]
+    plain = model.frame(config, surface)
+    masked = model.frame(model.Config(**{**config.__dict__, "elem_mask": 0x8000_0000_0000_0001}), surface)
+    assert masked[0] == plain[0] & ~(1 << 23) == 0x0000003C
+    assert masked[63] == plain[63] & ~(1 << 23) == 0x013F0000
+    assert masked[1:63] == plain[1:63]
+
+
+def test_mask_in_every_mode():
+    mask = 0xF0F0_0000_0000_0F0F
+    bits = [(mask >> e) & 1 for e in range(64)]
+    for mode in (model.MODE_FOCAL, model.MODE_HADAMARD, model.MODE_FMC):
+        config = line_array_config(mode=mode, foc_z0=7 * MM)
+        surface = [model.pack_point(0, 3 * 64)]
+        plain = model.frame(config, surface)
+        masked = model.frame(model.Config(**{**config.__dict__, "elem_mask": mask}), surface)
+        assert len(masked) == len(plain)
+        for index, (old, new) in enumerate(zip(plain, masked)):
+            assert new == (old & ~(1 << 23) if bits[index % 64] else old)
+
+
+def test_full_mask_silences_every_shot():
+    for mode in (model.MODE_FOCAL, model.MODE_HADAMARD, model.MODE_FMC):
+        config = line_array_config(mode=mode, foc_z0=7 * MM, elem_mask=model.MASK_ALL)
+        words = model.frame(config, [model.pack_point(0, 3 * 64)])
+        assert not any(word & (1 << 23) for word in words)
+        assert words[63] & (1 << 24)
