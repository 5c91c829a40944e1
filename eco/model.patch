--- a/model/cascabel_model.py
+++ b/model/cascabel_model.py
@@ -129,6 +129,11 @@
     }
 
 
+def gives_record(length, max_run):
+    # A saturated run is reported only with MAX_RUN at 255, as length 255
+    return length <= max_run and (length < RUN_LIMIT or max_run == RUN_LIMIT)
+
+
 def config_for(configs, n):
     chosen = Config()
     for from_frame, config in configs:
@@ -429,7 +434,7 @@
                     tracker[3] = min(SUM_LIMIT, tracker[3] + residual[k])
             elif tracker is not None:
                 ended_lengths.append(tracker[0])
-                if tracker[0] <= config.max_run and tracker[0] < RUN_LIMIT:
+                if gives_record(tracker[0], config.max_run):
                     frame_records.append((tracker[1], k, tracker[0], tracker[2], tracker[3]))
                 trackers[k] = None
         for order, fields in enumerate(frame_records):
@@ -540,8 +545,8 @@
                     (residual[k] > a.threshold + (a.margin if covered[k] else 0))
                     != (residual[k] > b.threshold + (b.margin if covered[k] else 0))
                     for k in range(16))
-                low, high = sorted((a.max_run, b.max_run))
-                differs = differs or any(low < length <= high for length in ended_lengths)
+                differs = differs or any(gives_record(length, a.max_run) != gives_record(length, b.max_run)
+                                         for length in ended_lengths)
                 if differs:
                     result.ambiguous.append(f"configuration written at cycle {write_cycle}: frame {n} depends on when it takes effect")
                     break
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -227,6 +227,62 @@
     assert [record_fields(word)["length"] for word in longer.records] == [2, 2, 70]
 
 
+# Long runs by bin, as first frame and length
+LONG_RUNS = {2: (20, 254), 7: (20, 255), 11: (20, 256), 14: (20, 1000)}
+
+
+def long_runs(n):
+    return {k: 260 for k, (first, length) in LONG_RUNS.items() if first <= n < first + length}
+
+
+def test_long_pulse_record_at_max_run_255():
+    result = simulate(1300, long_runs, [], configs=[(0, Config(max_run=255))])
+    words = [record_fields(word) for word in result.records]
+    print(f"  records at MAX_RUN 255: {words}")
+    assert [(w["bin"], w["start"], w["length"]) for w in words] == [(2, 20, 254), (7, 20, 255), (11, 20, 255),
+                                                                    (14, 20, 255)]
+    assert [w["last"] for w in words] == [1, 1, 1, 1]
+    assert result.counters["RECORDS"] == 4
+
+    # Check the peak and the saturating sum over the whole run
+    for w in words:
+        first, length = LONG_RUNS[w["bin"]]
+        energies = [result.energies[n][w["bin"]] for n in range(first, first + length)]
+        assert w["peak"] == max(energies)
+        assert w["sum"] == min(524287, sum(energies))
+    assert words[2]["sum"] > 255 * words[2]["peak"] and words[3]["sum"] == 524287
+
+
+def test_long_pulse_below_max_run_255_unchanged():
+    at_254 = simulate(1300, long_runs, [], configs=[(0, Config(max_run=254))])
+    assert [(record_fields(word)["bin"], record_fields(word)["length"]) for word in at_254.records] == [(2, 254)]
+    assert simulate(1300, long_runs, []).records == []
+
+
+def test_long_pulse_max_run_at_the_end_decides():
+    def tones(n):
+        return {9: 260} if 20 <= n < 1020 else {}
+
+    samples = tone_samples(1300, tones)
+    cycles = nominal_cycles(len(samples))
+
+    # Write 254 while the run is open, after it has reached 255
+    lowered = run_model(samples, cycles, [], configs=[(0, Config(max_run=255))],
+                        config_writes=[(FRAME * (256 + 600), Config(max_run=254))])
+    assert lowered.records == [] and lowered.ambiguous == []
+
+    # Raise it to 255 before the run ends
+    raised = run_model(samples, cycles, [], configs=[(0, Config(max_run=254))],
+                       config_writes=[(FRAME * (256 + 600), Config(max_run=255))])
+    assert [record_fields(word)["length"] for word in raised.records] == [255] and raised.ambiguous == []
+
+    # Flag a write that lands next to the end of a saturated run
+    late = run_model(samples, cycles, [], configs=[(0, Config(max_run=255))],
+                     config_writes=[(FRAME * (256 + 1020), Config(max_run=254))])
+    print(f"  late MAX_RUN write: {late.ambiguous}")
+    assert late.ambiguous
+
+
 def test_slot_written_ahead_stays_pending():
     rng = random.Random(13)
     p0, age = 1000, 205
