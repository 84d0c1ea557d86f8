--- a/model/make_vectors.py
+++ b/model/make_vectors.py
@@ -51,6 +51,8 @@
     if clear:
         run.write(vm.STATUS, 0x1F)
         run.read(vm.STATUS)
+        run.write(vm.STATUS, vm.FRAME_DONE)
+        run.read(vm.STATUS)
 
 
 def write_fields(run, values):
@@ -143,11 +145,16 @@
     # Reset in row 5 of an eight-row frame, with a register read in flight; the defect
     # count of the frame before stays until the reset clears it. The next frame comes
     # without a COMMIT and runs on the reset values.
+    # FRAME_DONE from the frame before reads 1 up to the reset and 0 after it, and the
+    # cut frame's finish, which would have come at 10 lines and 704 cycles, never sets it.
     frame = Frame(8, scene_start=2)
     after = Frame(6, offset=9 * LINE, scene_start=7)
     run.program(frame.build() + after.build(), after.length(), resets=[(RESET_CORE, 5 * LINE + 300)],
-                during=[lambda r: (r.read(vm.DEFECT_COUNT), poll_to_reset(r)),
-                        lambda r: (r.read(vm.KNEE), poll_to_end(r))])
+                during=[lambda r: (r.read(vm.DEFECT_COUNT), r.read(vm.STATUS, vm.FRAME_DONE, vm.FRAME_DONE),
+                                   poll_to_reset(r)),
+                        lambda r: (r.read(vm.STATUS, 0, vm.FRAME_DONE), r.read(vm.KNEE),
+                                   r.wait_offset(11 * LINE), r.read(vm.STATUS, 0, vm.FRAME_DONE),
+                                   poll_to_end(r))])
     assert run.frames[-1][1] == vm.shadowed_defaults()
     check_stale_fields(run, -1, FIRST_SET)
     run.read(vm.STATUS)
@@ -179,7 +186,8 @@
     check_status(run)
 
     # Reset around the cycle of a frame's finish: whether the finish came first or the
-    # reset won, both counts read 0 afterwards and the next frame counts from 0
+    # reset won, both counts and FRAME_DONE read 0 afterwards and the next frame counts
+    # from 0
     for shift in range(-1, 4):
         first = Frame(6, scene_start=shift + 4)
         finish = LINE * (first.rows + 2) + vm.SHORT_OFFSET
@@ -189,7 +197,7 @@
                     resets=[(RESET_CORE, finish + shift)],
                     during=[lambda r: r.read(vm.DEFECT_COUNT),
                             lambda r: (r.read(vm.FRAME_ROWS), r.read(vm.DEFECT_COUNT),
-                                       poll_to_end(r))])
+                                       r.read(vm.STATUS, 0, vm.FRAME_DONE), poll_to_end(r))])
         assert run.frames[-2][0]["finish"] == finish and run.frames[-2][0]["defects"] > 0
         assert last_frame(run)["defects"] > 0
         check_status(run)
@@ -204,9 +212,9 @@
     commit(run)
     counted_frame(run, Frame(6, scene_start=8))
 
-    # The register side's reset leaves DEFECT_COUNT and the running count alone. The
-    # model has already finished the frame when it issues these reads, which the bench
-    # makes long before the finish, so they expect the frame before.
+    # The register side's reset leaves DEFECT_COUNT, the running count and FRAME_DONE
+    # alone. The model has already finished the frame when it issues these reads, which
+    # the bench makes long before the finish, so they expect the frame before.
     rows, count = run.registers.frame_rows, run.registers.defect_count
 
     def after(r):
@@ -215,6 +223,7 @@
         r.read(vm.KNEE)
         r.read(vm.FRAME_ROWS, rows)
         r.read(vm.DEFECT_COUNT, count)
+        r.read(vm.STATUS, vm.FRAME_DONE, vm.FRAME_DONE)
         poll_to_end(r)
 
     frame = Frame(12, scene_start=1)
@@ -235,6 +244,7 @@
     frame = Frame(9, scene_start=3)
     run.program(frame.build(), frame.length(), resets=[(RESET_BOTH, 4 * LINE + 1000)],
                 during=[poll_to_reset, lambda r: (r.read(vm.KNEE), r.read(vm.DEFECT_COUNT),
+                                                  r.read(vm.STATUS, 0, vm.FRAME_DONE),
                                                   poll_to_end(r))])
     run.read(vm.STATUS)
     run.read(vm.FRAME_ROWS)
@@ -367,10 +377,94 @@
     for address in range(vm.STALL_ROW_WRITE, vm.STALL_WRITE_BACK + 1):
         run.write(address, 0x00FF)
         run.read(address, 0)
+
+    # FRAME_DONE beside LONG_MISSING: writes of bit 5 to ID, CTRL, the figures and the
+    # unlisted addresses leave it, and a write of bit 5 to STATUS clears it alone
+    run.write(vm.STATUS, vm.FRAME_DONE)
+    run.read(vm.STATUS)
+    frame = Frame(6, scene_start=7)
+    frame.drop.add((3, "long"))
+    single_frame(run, frame)
+    assert run.registers.status == vm.LONG_MISSING | vm.FRAME_DONE
+    run.read(vm.STATUS)
+    for address in [vm.ID, vm.CTRL, vm.ROW_CYCLES, vm.FRAME_ROWS, vm.DEFECT_COUNT] + UNLISTED:
+        run.write(address, vm.FRAME_DONE)
+    run.read(vm.STATUS)
+    run.write(vm.STATUS, vm.FRAME_DONE)
+    run.read(vm.STATUS)
+    run.write(vm.STATUS, vm.LONG_MISSING)
+    run.read(vm.STATUS)
+
+    # Set again by the next finish, kept by a write of every other bit, cleared among them
+    single_frame(run, Frame(6, scene_start=13))
+    run.read(vm.STATUS)
+
+    # FRAME_ACTIVE and FRAME_DONE in one read: a frame read a line before its finish,
+    # with FRAME_DONE still set by the frame before
+    assert run.registers.status & vm.FRAME_DONE
+    frame = Frame(6, scene_start=5)
+    run.program(frame.build(), frame.length(), at_finish=[poll_frame_done])
+    run.write(vm.STATUS, 0xFFFF & ~vm.FRAME_DONE)
+    run.read(vm.STATUS)
+    run.write(vm.STATUS, 0xFFFF)
+    run.read(vm.STATUS)
+
+    # Software's sequence for a frame's figures, with the next frame finishing between
+    # the two figure reads: the first pair is mixed, STATUS shows the finish, and the
+    # pair read after the next clear is the second frame's
+    first = Frame(6, scene_start=12)
+    second = Frame(5, offset=9 * LINE, scene_start=2)
+    run.program(first.build() + second.build(), second.length(),
+                at_finish=[poll_frame_done, figures_across_finish])
+    assert last_frame(run)["n"] != run.frames[-2][0]["n"]
+    assert last_frame(run)["defects"] != run.frames[-2][0]["defects"]
     run.end()
     return run
 
 
+def poll_frame_done(run, frame):
+    """STATUS as software polls it: a line before the finish the frame is active and
+    FRAME_DONE reads as the frames before left it, and after the finish it reads 1."""
+    run.wait_offset(frame["finish"] - LINE)
+    run.read(vm.STATUS, run.registers.read(vm.STATUS) | vm.FRAME_ACTIVE)
+    run.frame_finish(frame)
+    run.wait_offset(frame["finish"] + POLL_AFTER)
+    run.read(vm.STATUS)
+
+
+def figures_across_finish(run, frame):
+    """Clear, read both figures with the finish between them, find FRAME_DONE set, and
+    go round once more."""
+    run.wait_offset(frame["finish"] - SEQUENCE_LEAD)
+    run.write(vm.STATUS, vm.FRAME_DONE)
+    run.read(vm.FRAME_ROWS)
+    run.frame_finish(frame)
+    run.read(vm.DEFECT_COUNT)
+    run.read(vm.STATUS)
+    run.write(vm.STATUS, vm.FRAME_DONE)
+    run.read(vm.FRAME_ROWS)
+    run.read(vm.DEFECT_COUNT)
+    run.read(vm.STATUS)
+
+
+def timed_clear(run, frame):
+    """A clear of FRAME_DONE from a lead before the finish. The bit then reads 1 if the
+    clear took effect before the finish or in its cycle, and 0 if it came after."""
+    run.wait_offset(frame["finish"] - FRAME_DONE_LEAD)
+    run.write(vm.STATUS, vm.FRAME_DONE)
+    run.frame_finish(frame)
+    run.read_either(vm.STATUS, vm.FRAME_DONE, 0, mask=vm.FRAME_DONE)
+    run.write(vm.STATUS, vm.FRAME_DONE)
+
+
+def timed_status_read(run, frame):
+    """A read of STATUS from a lead before the finish, after a clear: FRAME_DONE reads
+    0 before the finish and 1 after it, and either in the finish cycle."""
+    run.wait_offset(frame["finish"] - FRAME_DONE_LEAD)
+    run.read_either(vm.STATUS, 0, vm.FRAME_DONE, mask=vm.FRAME_DONE)
+    run.frame_finish(frame)
+
+
 def protocol_rows(pool):
     run = Run("protocol_rows", pool)
     cases = [
@@ -503,6 +597,14 @@
     commit(run)
     single_frame(run, Frame(9, scene_start=2))
     check_status(run)
+
+    # Clears of FRAME_DONE that meet a finish
+    for index in range(FRAME_DONE_SWEEP_FRAMES):
+        frame = Frame(4, offset=index, scene_start=index % scene.SCENE_ROWS)
+        run.wait_reg(1)
+        run.program(frame.build(), frame.length(), at_finish=[timed_clear])
+    run.either_report()
+    check_status(run)
     run.end()
     return run
 
@@ -527,6 +629,15 @@
     commit(run)
     single_frame(run, Frame(8, scene_start=8))
     check_status(run)
+
+    # STATUS reads that meet a finish, each after a clear
+    for index in range(FRAME_DONE_SWEEP_FRAMES):
+        frame = Frame(4, offset=index, scene_start=index % scene.SCENE_ROWS)
+        run.write(vm.STATUS, vm.FRAME_DONE)
+        run.wait_reg(1)
+        run.program(frame.build(), frame.length(), at_finish=[timed_status_read])
+    run.either_report()
+    check_status(run)
     run.end()
     return run
 
@@ -608,6 +719,18 @@
 SWEEP_FRAMES = 25
 SWEEP_LEADS = (45, 23, 1)
 
+# The FRAME_DONE sweeps take the middle lead alone, which met the update from both
+# sides at both clk_core periods, and step frame k of a sweep k cycles into its program
+# as above. The programs' start drifts against clk_core by a fraction of a cycle from
+# one to the next, which at times skips a delay, so a sweep goes round twice.
+FRAME_DONE_LEAD = 23
+FRAME_DONE_SWEEP_FRAMES = 2 * SWEEP_FRAMES
+
+# The sequence's lead puts the finish between its two figure reads, which come about
+# 120 ns apart. Leads from 170 to 280 cycles did so at both clk_core periods.
+SEQUENCE_LEAD = 230
+POLL_AFTER = 200
+
 
 RUNS = [workload, reset_core, reset_reg, reset_both,
         lambda pool: crossing(pool, "crossing_core", [RESET_CORE]),
--- a/model/vectors.py
+++ b/model/vectors.py
@@ -123,6 +123,11 @@
         self.framer = vm.Framer(self.pool_words)
         self.status_unknown = 0
         self.frames = []
+        self.finished = 0
+
+    def frame_finish(self, frame):
+        self.registers.frame_finish(frame)
+        self.finished += 1
 
     # Register port
 
@@ -141,10 +146,10 @@
         self.commands.append(command(code, (address, 48, 8), (expect & mask, 32, 16),
                                      (mask, 16, 16), (alternative & mask, 0, 16)))
 
-    def read_either(self, address, before, after):
+    def read_either(self, address, before, after, mask=0xFFFF):
         """Read that meets an update: either value passes, and the bench counts which came."""
-        assert before != after
-        self.read(address, before, alternative=after, code=READ_EITHER)
+        assert before & mask != after & mask
+        self.read(address, before, mask=mask, alternative=after, code=READ_EITHER)
 
     def either_report(self):
         self.commands.append(command(EITHER_REPORT))
@@ -183,7 +188,8 @@
 
     # Pixel programs
 
-    def program(self, segments, length, resets=(), during=(), before=(), finish_reads=()):
+    def program(self, segments, length, resets=(), during=(), before=(), finish_reads=(),
+                at_finish=()):
         """Launch a pixel program, issue commands alongside it, and wait for its end.
 
         resets: (kind, offset) pairs in time order. The bench holds each for the fewest
@@ -198,6 +204,10 @@
         finish_reads: per taken frame, None or a lead in cycles; DEFECT_COUNT is then
         read from that many cycles before the frame's finish, and either the old or
         the new count passes.
+        at_finish: per taken frame, None or a callable taking the run and the frame,
+        which issues accesses timed to the frame's finish and applies the finish to the
+        model itself, by frame_finish, between the accesses that come before it and
+        those after.
         """
         stream = vm.PixelStream(length)
         beats_index = len(self.beats)
@@ -247,13 +257,19 @@
                 found, merged, corrected, binned = vm.process_frame(frame, config)
                 segments_out += [s for s in found if s["cycle"] < stop]
                 lead = finish_reads[taken] if taken < len(finish_reads) else None
+                action = at_finish[taken] if taken < len(at_finish) else None
                 taken += 1
                 if frame["finish"] <= stop:
                     if lead is not None:
                         self.wait_offset(frame["finish"] - lead)
                         self.read_either(vm.DEFECT_COUNT, self.registers.defect_count,
                                          frame["defects"])
-                    self.registers.frame_finish(frame)
+                    if action is not None:
+                        finished = self.finished
+                        action(self, frame)
+                        assert self.finished == finished + 1, "the finish applied once"
+                    else:
+                        self.frame_finish(frame)
                 self.frames.append((frame, config, merged, corrected, binned))
             if pending is not None:
                 pending(self)
--- a/model/venosa_model.py
+++ b/model/venosa_model.py
@@ -15,7 +15,9 @@
 FRAME_CUT = 1 << 2
 PROTOCOL = 1 << 3
 SOF_IGNORED = 1 << 4
+FRAME_DONE = 1 << 5
 FRAME_ACTIVE = 1 << 8
+STATUS_STICKY = LONG_MISSING | SHORT_MISSING | FRAME_CUT | PROTOCOL | SOF_IGNORED | FRAME_DONE
 
 # Register addresses
 ID = 0x00
@@ -36,7 +38,7 @@
 MOT_THRESH = 0x14
 MOT_SLOPE = 0x15
 DEFECT_THRESH = 0x16
-ID_VALUE = 0x7E02
+ID_VALUE = 0x7E03
 COUNT_LIMIT = 0xFFFF
 
 
@@ -111,7 +113,7 @@
         elif address == CTRL:
             self.commit = data & 1
         elif address == STATUS:
-            self.status &= ~(data & 0x1F)
+            self.status &= ~(data & STATUS_STICKY)
 
     def read(self, address):
         """Value of a register whose contents the model knows, or None."""
@@ -134,6 +136,7 @@
 
     def frame_finish(self, frame):
         self.frame_rows = frame["n"]
+        self.status |= FRAME_DONE
         # DEFECT_COUNT of a frame under 4 rows is unspecified, and a read of it fails here
         self.defect_count = frame["defects"] if frame["n"] >= 4 else None
 
