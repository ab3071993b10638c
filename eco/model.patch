--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -320,11 +320,10 @@
         if case.grade.kind() != expected_kind(case.index):
             raise AssertionError("record %d graded %s" % (case.index, grade.KIND_NAMES[case.grade.kind()]))
 
-    outcomes = set()
-    for threshold in range(8):
-        outcomes.add(tuple(case.grade.rewrite(threshold) for case in cases))
-    if len(outcomes) != 8:
-        raise AssertionError("thresholds 0..7 do not all give different rewrite outcomes")
+    # a sum of 5 or 6 needs a codeword at full correction, so thresholds 5 to 7 rewrite the same pairs
+    outcomes = [tuple(case.grade.rewrite(threshold) for case in cases) for threshold in range(8)]
+    if len(set(outcomes[:6])) != 6 or len(set(outcomes[5:])) != 1:
+        raise AssertionError("thresholds 0..5 do not all give different rewrite outcomes")
 
 
 def record_bytes(case):
--- a/model/grade.py
+++ b/model/grade.py
@@ -6,6 +6,7 @@
 RECORDED_POSITIONS = 3
 DIFFER_SATURATION = 4
 THRESHOLD_RESET = 3
+FULL_CORRECTION = rs.CORRECTABLE
 
 # partition verdict fields, as in rwv_pkg
 V_TAG = 0
@@ -129,6 +130,9 @@
     def rewrite(self, threshold):
         if any(self.fails) or any(self.miscorrects):
             return 1
+        # from release 1.3 a codeword at full correction rewrites the pair at any threshold
+        if FULL_CORRECTION in self.counts:
+            return 1
         return int(sum(self.counts) >= threshold)
 
     def flags(self):
--- a/model/selftest.py
+++ b/model/selftest.py
@@ -119,14 +119,19 @@
     differ, positions = grade.compare(written, readback)
     check.equal((differ, positions), ([0, 4], [[], [0, 1, 2]]), "first three positions, count saturated")
 
-    # threshold, 7 never rewrites by count
-    readback = list(written)
-    for i in (0, 2, 4, 1, 3, 5):
-        readback[i] ^= 0xFF
-    result = grade.grade_pair(written, readback)
-    check.equal(result.counts, [3, 3], "three and three corrected")
-    for threshold in range(8):
-        check.equal(result.verdict(1, 0, threshold).rewrite, int(threshold <= 6), "rewrite at threshold %d" % threshold)
+    # threshold: a codeword at full correction rewrites at every threshold, the sum alone up to the threshold
+    plans = (((0, 2, 4, 1, 3, 5), [3, 3], 8), ((0, 2, 4), [3, 0], 8), ((1, 3, 5), [0, 3], 8),
+             ((0, 2, 1, 3), [2, 2], 5), ((0, 2, 1), [2, 1], 4))
+    for errors, counts, rewriting in plans:
+        readback = list(written)
+        for i in errors:
+            readback[i] ^= 0xFF
+        result = grade.grade_pair(written, readback)
+        check.equal(result.counts, counts, "%d and %d corrected" % tuple(counts))
+        for threshold in range(8):
+            verdict = result.verdict(1, 0, threshold)
+            check.equal((verdict.rewrite, verdict.replay), (int(threshold < rewriting),) * 2,
+                        "counts %d and %d, rewrite at threshold %d" % (counts[0], counts[1], threshold))
 
 
 # case file
@@ -173,15 +178,15 @@
             check.expect(gen_cases.record_bytes(fresh[index]) == record, "record %d matches a fresh generation" % index)
         kinds.append(result.kind())
 
+    # a sum of 5 or 6 needs a codeword at 3, so thresholds 5 to 7 rewrite the same pairs
     for threshold in range(8):
         regraded = []
         for record in records:
-            written = record[gen_cases.WRITTEN_OFFSET:gen_cases.WRITTEN_OFFSET + grade.PAIR_BYTES]
             counts = record[1:3]
             flags = record[3]
-            regraded.append(int(bool(flags) or sum(counts) >= threshold))
+            regraded.append(int(bool(flags) or 3 in counts or sum(counts) >= threshold))
         outcomes.add(tuple(regraded))
-    check.equal(len(outcomes), 8, "thresholds 0..7 give different rewrite outcomes")
+    check.equal(len(outcomes), 6, "thresholds 0..5 give different rewrite outcomes")
 
     check.start("case mix")
     check.expect(any(r[gen_cases.WRITTEN_OFFSET] != r[gen_cases.READBACK_OFFSET] for r in records[32:80]),
@@ -260,11 +265,14 @@
     check.equal(track.states(), [slots.FREE] * 4, "slot freed after the replay")
 
     check.start("slots threshold")
-    three = corrected[0]
-    for threshold, rewrite in ((3, 1), (4, 0)):
-        track = slots.run(events_write(1, three.written) + events_read(1, three.readback) + [("drain",)],
+    within = [c for c in corrected if grade.FULL_CORRECTION not in c.grade.counts][0]
+    full = [c for c in corrected if grade.FULL_CORRECTION in c.grade.counts][0]
+    for case, threshold, rewrite in ((within, 3, 1), (within, 4, 0), (full, 4, 1), (full, 7, 1)):
+        track = slots.run(events_write(1, case.written) + events_read(1, case.readback) + [("drain",)],
                           threshold=threshold)
-        check.equal(track.verdicts[0][1].rewrite, rewrite, "three corrected at threshold %d" % threshold)
+        verdict = track.verdicts[0][1]
+        check.equal((verdict.rewrite, verdict.replay), (rewrite, rewrite),
+                    "counts %d and %d at threshold %d" % (case.grade.counts[0], case.grade.counts[1], threshold))
 
     check.start("missed header")
     events = events_write(1, a.written) + events_write(2, b.written) + events_read(2, b.readback) + [("drain",)]
