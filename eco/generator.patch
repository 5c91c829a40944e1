--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -12,7 +12,7 @@
 ROOT = Path(__file__).resolve().parents[2]
 sys.path.insert(0, str(ROOT))
 
-from model.cascabel_model import BLOCK_CAPACITY, Config, Header, record_fields, run_model  # noqa: E402
+from model.cascabel_model import BLOCK_CAPACITY, HISTORY_FRAMES, Config, Header, record_fields, run_model  # noqa: E402
 from model.lsig import (EXPECTED, N_DBPS, branch_metric, decode_header, deinterleave, encode_soft,  # noqa: E402
                         header_beats, packet_frames, random_soft)
 
@@ -54,7 +54,8 @@
     "OVERRUNS": 0x0C, "ORDER_ERRORS": 0x0D, "RECORDS": 0x0E, "QUEUE_DROPS": 0x0F, "FIFO_LOST": 0x10,
     "THRESHOLD_IN_EFFECT": 0x11, "MARGIN_IN_EFFECT": 0x12, "MAX_RUN_IN_EFFECT": 0x13,
 }
-ID_VALUE = 0xDF5C0100 | ANTENNAS
+REVISION = 0x02
+ID_VALUE = 0xDF5C0000 | REVISION << 8 | ANTENNAS
 NODE = 0x15
 
 CORE, FAB, RING = 1, 2, 4
@@ -638,9 +639,96 @@
     case.wait_cycle(frame_cycle(300))
     case.check_in_effect(config)
     close(case, epoch, result)
+    long_pulses(case, epoch)
     case.write()
 
 
+# Long pulses of revision 2 as (bin, first frame, length, amplitude). Amplitude 300 gives a
+# bin energy near 1,400 and 420 near 2,750, so a 255-frame run saturates its sum only at 420.
+LONG_PULSES = [
+    (10, 10, 1000, 300), (11, 32, 1000, 300), (14, 58, 1000, 420),
+    (0, 8, 254, 300), (1, 8, 255, 300), (2, 8, 256, 420), (3, 200, 64, 300), (4, 200, 65, 300),
+    (5, 300, 254, 300), (6, 300, 255, 300), (8, 300, 255, 420), (7, 300, 256, 300), (9, 296, 257, 420),
+    (1, 590, 254, 420), (2, 590, 255, 300), (3, 590, 256, 300), (12, 588, 1, 300),
+    (4, 754, 256, 300), (5, 950, 60, 300),
+    (0, 778, 254, 300), (15, 776, 256, 420), (12, 700, 332, 300),
+    (7, 785, 270, 300), (8, 800, 254, 420), (6, 803, 255, 300), (13, 790, 265, 420),
+]
+
+# MAX_RUN writes, each by the delayed frame from which it decides a run's end: 255, 254, the
+# default again, then 255 and 254 while the 1,000-frame runs are open
+LONG_MAX_RUN = [(285, 0xFF), (570, 0xFE), (870, DEFAULT.max_run), (1018, 0xFF), (1042, 0xFE)]
+
+# A ring write lands about 70 clk_core cycles after the script starts it
+RING_WRITE_CYCLES = 75
+
+
+def long_pulses(case, before):
+    rng = case.rng
+    ends = [first + length for _, first, length, _ in LONG_PULSES]
+    epoch = Epoch(rng, max(ends) + HISTORY_FRAMES + 4)
+
+    # Keep runs on one bin apart, and every run's end clear of a MAX_RUN change
+    for k, first, length, amplitude in LONG_PULSES:
+        for other, other_first, other_length, _ in LONG_PULSES:
+            if other == k and other_first != first and first < other_first + other_length + 3 \
+                    and other_first < first + length + 3:
+                raise SystemExit(f"long pulses: bin {k} runs at {first} and {other_first} touch")
+        for change, _ in LONG_MAX_RUN:
+            if change - 2 <= first + length <= change + 6:
+                raise SystemExit(f"long pulses: the run on bin {k} ends at frame {first + length}, "
+                                 f"next to the MAX_RUN change at {change}")
+        epoch.add_pulse(first, length, k, amplitude)
+
+    # Schedule each write at the strobe of its delayed frame
+    writes = []
+    for change, value in LONG_MAX_RUN:
+        cycle = epoch.frame_cycle(change + HISTORY_FRAMES)
+        writes.append((cycle, Config(max_run=value)))
+    epoch.config_writes = [(cycle + RING_WRITE_CYCLES, config) for cycle, config in writes]
+    try:
+        result = epoch.run("ages long pulses")
+    except Redraw:
+        raise SystemExit("long pulses: the model leaves an outcome open") from None
+
+    # Compare every run's outcome with the MAX_RUN in effect at its end
+    reported = {(record_fields(word)["start"], record_fields(word)["bin"]): record_fields(word)
+                for word in result.records}
+    for k, first, length, _ in LONG_PULSES:
+        max_run = DEFAULT.max_run
+        for change, value in LONG_MAX_RUN:
+            if change <= first + length:
+                max_run = value
+        expected = length <= max_run or max_run == 0xFF
+        fields = reported.pop((first, k), None)
+        if expected != (fields is not None):
+            raise SystemExit(f"long pulses: the run on bin {k} at {first}, {length} frames, MAX_RUN {max_run:#x}, "
+                             f"gives {fields}")
+        if fields is not None and fields["length"] != min(length, 255):
+            raise SystemExit(f"long pulses: the run on bin {k} at {first} reads length {fields['length']}")
+    if reported:
+        raise SystemExit(f"long pulses: records from no planned run: {list(reported.values())}")
+    saturated = [fields for fields in map(record_fields, result.records) if fields["length"] == 255]
+    print(f"  long pulses: {len(result.records)} records, {len(saturated)} of length 255, "
+          f"{sum(fields['sum'] == 524287 for fields in saturated)} with a saturated sum")
+
+    # Start from a reset of all three domains once the released sequence has ended
+    case.watchdog(epoch_run_ns(before, 120) + epoch_run_ns(epoch, 200))
+    case.print("long")
+    case.reset(CORE | FAB | RING)
+    case.tready(RANDOM, 180)
+    case.start_samples(epoch)
+    case.expect(result.records)
+    case.ring_read("MAX_RUN", DEFAULT.max_run)
+    for cycle, config in writes:
+        case.wait_cycle(cycle)
+        case.print(f"run {config.max_run:02x}")
+        case.ring_write("MAX_RUN", config.max_run)
+        settle(case)
+        case.ring_read("MAX_RUN_IN_EFFECT", config.max_run)
+    close(case, epoch, result)
+
+
 def subchannels(seed):
     case = Case("subchannels", seed, "20 MHz packets on each subchannel with noise on the others")
     rng = case.rng
