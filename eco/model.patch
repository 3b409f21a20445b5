diff -ruN a/model/dup_model.py b/model/dup_model.py
--- a/model/dup_model.py
+++ b/model/dup_model.py
@@ -21,6 +21,9 @@
     "sweeps_fine": 12,
 }
 
+FLOOR_REGISTER = 4
+FLOOR_DEFAULT = 0
+
 TABLE = [((1 << 24) + 129 + 2 * i) // (2 * (129 + 2 * i)) for i in range(64)]
 
 
@@ -375,6 +378,7 @@
 def tof_packets(beats):
     registers = [DEFAULT_CONFIG["lambda_exp"] & 7, DEFAULT_CONFIG["sweeps_coarse"],
                  DEFAULT_CONFIG["sweeps_middle"], DEFAULT_CONFIG["sweeps_fine"]]
+    floor = FLOOR_DEFAULT
     packets = []
     errors = []
     packet = None
@@ -409,6 +413,8 @@
             register = (tdata >> 24) & 15
             if register < 4:
                 registers[register] = tdata & 0xFFFF
+            elif register == FLOOR_REGISTER:
+                floor = tdata & 255
             else:
                 errors.append(position)
             if tlast and packet is not None:
@@ -420,7 +426,12 @@
                 close(position, True)
 
         elif packet is not None:
-            packet["samples"].append((tdata & 0xFFFF, (tdata >> 16) & 255))
+            confidence = (tdata >> 16) & 255
+            # a sample below the floor is taken as a padded one
+            if confidence < floor:
+                packet["samples"].append((0, 0))
+            else:
+                packet["samples"].append((tdata & 0xFFFF, confidence))
             if len(packet["samples"]) == SAMPLES:
                 close(position, False)
             elif tlast:
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -350,3 +350,125 @@
     (tmp_path / "t.hex").write_text("0400000009\n")
     failed = subprocess.run(command, cwd=tmp_path, capture_output=True)
     assert failed.returncode != 0
+
+
+# confidence floor
+
+FLOOR_REGISTER = 4
+
+
+def floor_beat(value, last=False):
+    return ((2 << 30) | (FLOOR_REGISTER << 24) | value, int(last))
+
+
+def packet_samples(tof):
+    packets, open_packet, errors = model.tof_packets(tof)
+    return [packet["samples"] for packet in packets], errors
+
+
+@pytest.mark.parametrize("value, floor", [
+    (0, 0), (1, 1), (254, 254), (255, 255), (0x0100, 0), (0xFF80, 0x80), (0x7F01, 1)])
+def test_floor_levels(value, floor):
+    confidences = [0, 1, 2, 127, 128, 129, 253, 254, 255]
+    samples = [(1000 + number, confidences[number % len(confidences)])
+               for number in range(model.SAMPLES)]
+    tof = [floor_beat(value)] + tof_packet(3, samples)
+    found, errors = packet_samples(tof)
+    assert errors == []
+    assert found == [[(0, 0) if c < floor else (z, c) for z, c in samples]]
+
+
+def test_floor_acts_in_stream_order():
+    samples = [(2000 + number, 40) for number in range(model.SAMPLES)]
+    tof = tof_packet(7, samples[:80], last=False) + [floor_beat(41)]
+    tof += [((c << 16) | z, 0) for z, c in samples[80:]]
+    tof[-1] = (tof[-1][0], 1)
+    tof += tof_packet(8, samples) + [floor_beat(40)] + tof_packet(9, samples)
+    found, errors = packet_samples(tof)
+    assert errors == []
+    assert found[0] == samples[:80] + [(0, 0)] * 80
+    assert found[1] == [(0, 0)] * model.SAMPLES
+    assert found[2] == samples
+
+
+def test_floor_beat_counts_no_error():
+    pixels = flat_guide()
+    samples = flat_samples(3000, 90)
+    guide = guide_packet(1, pixels) + guide_packet(2, pixels) + guide_packet(3, pixels)
+
+    # without tlast, inside and outside a packet
+    tof = ([floor_beat(0)] + tof_packet(1, samples[:50], last=False) + [floor_beat(0)]
+           + [((c << 16) | z, 0) for z, c in samples[50:]])
+    tof[-1] = (tof[-1][0], 1)
+
+    # with tlast the beat closes its packet as short, which alone is counted
+    tof += tof_packet(2, samples[:30], last=False) + [floor_beat(0, last=True)]
+    tof += [floor_beat(0, last=True)] + tof_packet(3, samples)
+    output, totals = model.run_streams(guide, tof)
+    assert statuses(output) == [1, 2 | (1 << 16), 3]
+    assert totals["tof_errors"] == 1
+
+
+def test_floor_with_tlast_applies_to_next_tile():
+    pixels = flat_guide()
+    samples = [(4000 + 10 * number, 60 + number % 3) for number in range(model.SAMPLES)]
+    guide = guide_packet(1, pixels) + guide_packet(2, pixels)
+    tof = tof_packet(1, samples[:20], last=False) + [floor_beat(61, last=True)]
+    tof += tof_packet(2, samples)
+    tiles, _, errors = model.tof_packets(tof)
+    assert tiles[0]["samples"] == samples[:20] + [(0, 0)] * 140
+    assert tiles[1]["samples"] == [(0, 0) if c < 61 else (z, c) for z, c in samples]
+    assert len(errors) == 1
+
+
+def test_other_registers_still_count_errors():
+    tof = [((2 << 30) | (register << 24) | 200, 0) for register in range(5, 16)]
+    tof += tof_packet(4, flat_samples(500, 10))
+    found, errors = packet_samples(tof)
+    assert len(errors) == 11
+    assert found == [flat_samples(500, 10)]
+
+
+def test_floor_and_lambda_interleaved():
+    # a register 4 beat must never reach register 0, so 0x84000020 leaves lambda alone
+    pixels = [0x000000 if x < 32 else 0xFFFFFF for y in range(40) for x in range(64)]
+    samples = [(1000 + 97 * number, number % 40) for number in range(model.SAMPLES)]
+    config = [(0, 4), (4, 0x20), (1, 1), (2, 1), (3, 1), (4, 0x0003), (0, 2)]
+    guide = guide_packet(5, pixels)
+    tof = tof_packet(5, samples, config=config)
+    output, totals = model.run_streams(guide, tof)
+    latched = {"lambda_exp": 2, "sweeps_coarse": 1, "sweeps_middle": 1, "sweeps_fine": 1}
+    kept = [(0, 0) if c < 3 else (z, c) for z, c in samples]
+    expected = model.interior_beats(model.solve_tile(model.guide_codes(pixels), kept, latched)["fine"])
+    assert [tdata for tdata, tlast, tuser in output[:model.DEPTH_BEATS]] == expected
+    assert totals["tof_errors"] == 0
+
+
+def test_floor_kept_through_discarded_packet():
+    pixels = flat_guide()
+    samples = [(6000, 100 if number % 2 else 200) for number in range(model.SAMPLES)]
+    guide = guide_packet(12, pixels)
+    tof = tof_packet(11, samples, config=[(4, 150)]) + tof_packet(12, samples)
+    output, totals = model.run_streams(guide, tof)
+    assert statuses(output) == [12 | (1 << 24)]
+    tiles, _, _ = model.tof_packets(tof)
+    assert tiles[1]["samples"] == [(0, 0) if c < 150 else (z, c) for z, c in samples]
+
+
+def test_floor_zero_leaves_tiles_unchanged():
+    pixels = flat_guide(0x305070)
+    samples = [(500 * number % 65536, number % 256) for number in range(model.SAMPLES)]
+    guide = guide_packet(1, pixels) + guide_packet(2, pixels)
+    plain = tof_packet(1, samples) + tof_packet(2, samples)
+    written = [floor_beat(0)] + tof_packet(1, samples) + [floor_beat(0x0100)] + tof_packet(2, samples)
+    assert model.run_streams(guide, written) == model.run_streams(guide, plain)
+
+
+def test_floor_sample_is_padded_sample():
+    pixels = flat_guide()
+    samples = [(9000 + number, 255 if number % 5 else 10) for number in range(model.SAMPLES)]
+    guide = guide_packet(1, pixels)
+    floored = model.run_streams(guide, [floor_beat(11)] + tof_packet(1, samples))[0]
+    padded = [(0, 0) if c == 10 else (z, c) for z, c in samples]
+    assert floored == model.run_streams(guide, tof_packet(1, padded))[0]
+    assert floored != model.run_streams(guide, tof_packet(1, samples))[0]
