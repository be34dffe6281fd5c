diff --git a/model/drp_model.py b/model/drp_model.py
index e852a98..681bc0d 100644
--- a/model/drp_model.py
+++ b/model/drp_model.py
@@ -11,11 +11,21 @@ SAMPLES = ((0, 0), (0, 1), (1, 0), (1, 1))
 TYPE_REGION = 1
 TYPE_OFFSETS = 2
 TYPE_CONFIG = 3
+TYPE_STATUS_CLEAR = 4
 
 RESP_OKAY = 0
 RESP_SLVERR = 2
 RESP_DECERR = 3
 
+# Cycles from a beat taken at the pins to its term at the stat_error register, with the
+# pin slice empty and the decoder waiting for a header, or the fill engine holding no beat
+HEADER_TERM_CYCLES = 1
+AXI_ERROR_TERM_CYCLES = 2
+
+# Extra cycles of a beat taken right behind the last beat of a configuration packet, while
+# the decoder checks the strides and writes the set
+CONFIG_TAIL_CYCLES = 2
+
 
 def feature_byte(address):
     # Fold the top byte of the 40-bit address in before mixing
@@ -199,6 +209,7 @@ class Frontend:
         self.sets = [Config(), Config()]
         self.error = False
         self.errors = []
+        self.clears = 0
         self.state = "idle"
         self.packet = None
 
@@ -247,6 +258,13 @@ class Frontend:
                 return
             self.packet = {"set": data & 1, "beats": []}
             self.state = "config"
+        elif kind == TYPE_STATUS_CLEAR:
+            if not last:
+                self._flag("long status clear packet")
+                self.state = "discard"
+                return
+            self.error = False
+            self.clears += 1
         else:
             self._flag(f"unknown packet type {kind}")
             self.state = "idle" if last else "discard"
@@ -297,6 +315,54 @@ class Frontend:
         return region
 
 
+def status_clear_packet(reserved=0):
+    return [(TYPE_STATUS_CLEAR << 60 | (reserved & ((1 << 60) - 1)), 1)]
+
+
+class StatusFlag:
+    """stat_error cycle by cycle, from the cycles of its set and clear terms.
+
+    A term acts at the end of its cycle, so the flag shows it from the next cycle on. A set
+    term in the cycle of a clear term wins.
+    """
+
+    def __init__(self):
+        self.sets = []
+        self.clear_terms = []
+
+    def set_at(self, cycle):
+        self.sets.append(cycle)
+
+    def clear_at(self, cycle):
+        self.clear_terms.append(cycle)
+
+    def value(self, cycle):
+        earlier = [c for c in self.clear_terms if c < cycle]
+        start = max(earlier) if earlier else None
+        return any(s < cycle and (start is None or s >= start) for s in self.sets)
+
+
+def status_window(flag_before, clears=(), sets=(), cycles=16):
+    """stat_error in cycles u + 1 to u + cycles as a bit mask, bit 0 first, from the cycles of
+    the clear and set terms relative to u."""
+    flag = StatusFlag()
+    if flag_before:
+        flag.set_at(-100)
+    for cycle in clears:
+        flag.clear_at(cycle)
+    for cycle in sets:
+        flag.set_at(cycle)
+    return sum(int(flag.value(1 + k)) << k for k in range(cycles))
+
+
+def clear_window(flag_before, error_offset=None, clear_delay=0, cycles=16):
+    """The flag around a clear taken at the pins in cycle u, whose decoder term comes
+    clear_delay cycles late, and an AXI error beat taken in cycle u + error_offset at its fixed
+    latency."""
+    sets = () if error_offset is None else (error_offset + AXI_ERROR_TERM_CYCLES,)
+    return status_window(flag_before, (HEADER_TERM_CYCLES + clear_delay,), sets, cycles)
+
+
 def sample_points(descriptor, offsets):
     """Per bin, per sample: (x, y, fx, fy) of the top-left tap, in raster and sample order."""
     d = descriptor
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 5dfdbc5..4cf2bca 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -22,6 +22,17 @@ WAIT_REGIONS = 0x9
 CHECK_ERROR = 0xA
 RESET = 0xB
 IDLE = 0xC
+CHECK_CLEAR = 0xD
+TIMED_CLEAR = 0xE
+SYNC = 0xF
+
+# CHECK_CLEAR: mask of stat_error in the 16 cycles after the beat, or a clear that may wait,
+# with the flag high before it falls
+CLEAR_WAITS = 1 << 16
+CLEAR_FALLS = 1 << 17
+# SYNC operations in bits 63:60
+WAIT_IDLE = 0 << 60
+SAME_TIMES = 1 << 60
 
 REGION_CYCLES = 6272
 QUARTER_PERIOD = 4 * REGION_CYCLES
@@ -31,11 +42,16 @@ class Case:
     def __init__(self, name, seed):
         self.name = name
         self.rng = random.Random(seed)
+        self.clear_rng = random.Random(seed + 1000)
         self.frontend = m.Frontend()
         self.entries = []
         self.errors = {}
+        self.holds = set()
         self.packet_errors = False
         self.notes = []
+        # AXI errors after the last clear set the flag again
+        self.error_mark = 0
+        self.axi_kept = False
 
     # Stream building
 
@@ -79,12 +95,55 @@ class Case:
     def reset(self):
         self.frontend.reset()
         self.frontend.phase += 1
+        self.error_mark = len(self.frontend.regions)
+        self.axi_kept = False
+
+    def clear(self, exact=True, clear_delay=0, axi_kept=False):
+        """A status clear. Its flag is checked cycle by cycle against the model when the
+        decoder takes it at a known cycle, else it must fall before two more beats are taken."""
+        reserved = self.clear_rng.getrandbits(60) if self.clear_rng.random() < 0.5 else 0
+        flag_before = self.flag()
+        self.send(m.status_clear_packet(reserved))
+        self.error_mark = len(self.frontend.regions)
+        self.axi_kept = axi_kept
+        if exact:
+            self.check_clear(m.clear_window(flag_before, clear_delay=clear_delay))
+        else:
+            self.command(CHECK_CLEAR, CLEAR_WAITS | int(flag_before) * CLEAR_FALLS)
+
+    def check_clear(self, mask, back=0):
+        self.command(CHECK_CLEAR, mask | back << 24)
+
+    def timed_clear(self, offset, flag_before):
+        """A clear taken offset cycles before the error beat of the burst held at the fabric."""
+        mask = m.clear_window(flag_before, offset)
+        self.command(TIMED_CLEAR, offset & 0xFFFF)
+        self.send(m.status_clear_packet())
+        self.error_mark = len(self.frontend.regions)
+        self.axi_kept = bool(mask >> 15)
+        self.check_clear(mask)
+        return mask
+
+    def wait_idle(self):
+        self.command(SYNC, WAIT_IDLE)
+
+    def same_times(self, first, second):
+        self.command(SYNC, SAME_TIMES | first[0] << 36 | first[1] << 24 | second[0] << 12
+                     | second[1])
+
+    def axi_flag(self):
+        bursts = self.bursts(self.frontend.phase)
+        late = any(bursts[index].region.number >= self.error_mark for index in self.errors)
+        return self.axi_kept or late
+
+    def flag(self):
+        return self.frontend.error or self.axi_flag()
 
     def phase_regions(self):
         return sum(1 for r in self.frontend.regions if r.phase == self.frontend.phase)
 
     def check_error(self):
-        self.command(CHECK_ERROR, int(self.frontend.error) | self.phase_regions() << 16)
+        self.command(CHECK_ERROR, int(self.flag()) | self.phase_regions() << 16)
 
     # Outputs
 
@@ -98,6 +157,8 @@ class Case:
         for index, (resp, mask) in self.errors.items():
             bursts[index].resp = resp
             bursts[index].error_mask = mask
+        for index in self.holds:
+            bursts[index].hold = True
 
         # Line layouts, high digit first; every file starts with {flags, C0DE, count}
         #   expect.hex: flags (bit 0 last, bit 1 phase), beat, slice, region, 128-bit data
@@ -112,12 +173,12 @@ class Case:
                 expect_lines.append(f"{flags:01x}{k % 25:02x}{k // 25:02x}{region.number:03x}"
                                     f"{data:032x}")
             for burst in region.bursts:
-                burst_lines.append(f"{region.phase:01x}{burst.resp:01x}{burst.error_mask:02x}"
+                flags = region.phase | int(getattr(burst, "hold", False)) << 1
+                burst_lines.append(f"{flags:01x}{burst.resp:01x}{burst.error_mask:02x}"
                                    f"{region.number:03x}{burst.slice_index:02x}{burst.row:01x}"
                                    f"{burst.ty:01x}{burst.tx:01x}{burst.address:010x}")
 
-        final_error = self.frontend.error or any(
-            b.error_mask for b in self.bursts(last_phase))
+        final_error = self.flag()
         flags = int(final_error) | int(self.packet_errors) << 1
         stream_lines = [f"{kind:01x}{data:016x}" for kind, data in self.entries]
 
@@ -186,7 +247,7 @@ def used_beats(region):
     return [wanted.get((b.tx, b.ty, b.row), 0) for b in region.bursts]
 
 
-def choose_errors(case, rng, count):
+def choose_errors(case, rng, count, first_region=0):
     """Error beats on bursts whose data some tap reads."""
     candidates = []
     index = 0
@@ -194,7 +255,7 @@ def choose_errors(case, rng, count):
         if region.phase != case.frontend.phase:
             continue
         for mask in used_beats(region):
-            if mask:
+            if mask and region.number >= first_region:
                 candidates.append((index, mask))
             index += 1
     chosen = sorted(rng.sample(candidates, min(count, len(candidates))))
@@ -287,14 +348,58 @@ def build_reset(case):
         case.offsets(slot, offsets)
     case.send([(0x5 << 60, 0), (0, 1)])
     case.check_error()
+
+    # Clear after each class of packet error
+    case.command(IDLE, 8)
+    case.clear()
+    bad_strides = map_config(rng, 96, 96, 2, scale=1, shift=10)
+    bad_strides.slice_stride = 95 * bad_strides.row_stride
+    header, first, _ = m.config_packet(1, before_1)
+    for packet in (m.region_packet(m.Descriptor(0, 0, 16, 16, 12, 0)),
+                   m.offsets_packet(14, random_offsets(rng, 100)),
+                   [(m.region_packet(shapes[0])[0][0], 0), (0, 1)],
+                   [(m.TYPE_OFFSETS << 60 | 2, 1)],
+                   [(header[0], 1)],
+                   [header, (first[0], 1)],
+                   m.config_packet(0, bad_strides)):
+        case.send(packet)
+        case.command(IDLE, 8)
+        case.clear()
+    case.check_error()
+
+    # Clear right behind a configuration packet with gaps between its beats, taken while the
+    # strides are checked
+    case.send([(0x5 << 60, 1)])
+    case.command(IDLE, 8)
+    *leading, last = m.config_packet(1, before_1)
+    for beat in leading:
+        case.send([beat])
+        case.command(IDLE, 3)
+    case.send([last])
+    case.clear(clear_delay=m.CONFIG_TAIL_CYCLES)
+
+    # Clears of the wrong length set the flag, clear nothing and lose their last beat
+    for _ in range(2):
+        flag_before = case.flag()
+        case.send([(m.TYPE_STATUS_CLEAR << 60 | rng.getrandbits(60), 0),
+                   m.region_packet(shapes[1])[0]])
+        case.check_clear(m.status_window(flag_before, sets=(m.HEADER_TERM_CYCLES,)), back=1)
+        case.command(IDLE, 8)
+    case.clear()
+    case.check_error()
+
     for set_index, slot in [(0, 0), (1, 1), (1, 2), (0, 0), (1, 1)]:
         d = shapes[slot]
         case.region(m.Descriptor(d.x0, d.y0, d.bin_w, d.bin_h, slot, set_index))
 
-    # Reset in slice 3 of the second region
+    # Reset in slice 3 of the second region, with the flag set
+    case.send([(0x5 << 60, 1)])
     case.command(RESET, 100 + 80)
     case.reset()
 
+    # Clear offered in the first cycle after reset
+    case.clear()
+
     # Set 0 is zero after reset, so its region is one zero slice of a 1x1 map
     case.region(m.Descriptor(0, 0, 2, 2, 0, 0))
     after_1 = map_config(rng, 80, 64, 3, scale=9, shift=12)
@@ -307,11 +412,67 @@ def build_reset(case):
     case.region(m.Descriptor(descriptor.x0, descriptor.y0, 16, 16, 1, 1))
     case.region(m.Descriptor(8, 8, 3, 3, 2, 0))
     case.check_error()
+
+    # Clear taken behind a descriptor that waits for queue space, with regions of the zero set
+    # that lie outside its 1x1 map and fetch nothing
+    case.wait_idle()
+    case.send([(0x5 << 60, 1)])
+    for n in range(44):
+        case.region(m.Descriptor(4000 - 16 * n, 100 + 16 * n, 30, 30, 2, 0))
+    case.clear(exact=False)
+    case.check_error()
+
+    # Two regions from idle, then the same two with clears between and under them
+    timed = map_config(rng, 64, 64, 4, scale=1, shift=10)
+    case.wait_idle()
+    case.config(0, timed)
+    pair = []
+    for slot in (5, 6):
+        descriptor, offsets = one_tile_region(rng, timed, slot - 4, 2, slot, 0)
+        case.offsets(slot, offsets)
+        pair.append(descriptor)
+    first = case.phase_regions()
+    for run in range(2):
+        case.wait_idle()
+        case.command(IDLE, 8)
+        if run:
+            case.clear()
+        case.region(pair[0])
+        if run:
+            case.clear(exact=False)
+        case.region(pair[1])
+        if run:
+            for gap in (300, 700):
+                case.command(IDLE, gap)
+                case.send([(0xF << 60, 1)])
+                case.command(IDLE, 8)
+                case.clear()
+
+    # Clear behind a configuration packet that waits for the set in use
+    case.send([(0x5 << 60, 1)])
+    case.config(0, timed)
+    case.clear(exact=False)
+    case.same_times((first, first), (first + 2, first + 2))
+    case.same_times((first, first + 1), (first + 2, first + 3))
+    case.check_error()
     case.notes.append("reset in slice 3 of region 1")
 
 
+def hold_first_burst(case, resp):
+    """Hold the last region's first burst at the fabric, with an error on its first beat."""
+    region = case.frontend.regions[-1]
+    index = len(case.bursts(case.frontend.phase)) - len(region.bursts)
+    case.holds.add(index)
+    case.errors[index] = (resp, 0x01)
+    return index
+
+
 def build_axi_error(case):
     rng = case.rng
+
+    # Clear with no error set
+    case.clear()
+
     config = map_config(rng, 64, 48, 4, scale=1, shift=10)
     case.config(0, config)
     shapes = [(1, 1), (2, 1), (2, 2), (1, 1), (3, 2)]
@@ -322,6 +483,49 @@ def build_axi_error(case):
     chosen = choose_errors(case, rng, 8)
     case.notes.append(f"error beats in bursts {', '.join(str(index) for index in chosen)}")
 
+    # Clear the SLVERR and DECERR beats once every burst is in
+    case.check_error()
+    case.wait_idle()
+    case.clear()
+    case.check_error()
+
+    # Clear while the bursts of a region with error beats are still to come
+    descriptor, offsets = region_with_tiles(rng, config, 2, 1, 5, 0)
+    case.offsets(5, offsets)
+    case.send([(0x6 << 60, 1)])
+    case.wait_idle()
+    case.region(descriptor)
+    case.command(IDLE, 4)
+    case.clear(axi_kept=True)
+    region = case.frontend.regions[-1]
+    first_burst = len(case.bursts(case.frontend.phase)) - len(region.bursts)
+    case.errors[first_burst + len(region.bursts) // 2 + 5] = (m.RESP_DECERR, 0x81)
+    case.check_error()
+
+    # Error beat of the first burst after idle, at the fixed latency, on both sides of the
+    # clear and in its cycle
+    small = map_config(rng, 32, 32, 1, scale=1, shift=10)
+    case.config(1, small)
+    windows = []
+    for n, (offset, flag_before) in enumerate([(-4, True), (-3, True), (-2, True), (-1, True),
+                                               (0, True), (1, True), (-1, False), (-2, False)]):
+        case.wait_idle()
+        if flag_before and not case.flag():
+            case.send([(0x6 << 60, 1)])
+        elif not flag_before and case.flag():
+            case.command(IDLE, 8)
+            case.clear()
+        slot = 6 + n % 4
+        descriptor, offsets = one_tile_region(rng, small, n % 2, 1 - n % 2, slot, 1)
+        case.offsets(slot, offsets)
+        case.wait_idle()
+        case.region(descriptor)
+        hold_first_burst(case, m.RESP_SLVERR if n % 2 else m.RESP_DECERR)
+        mask = case.timed_clear(offset, flag_before)
+        windows.append(f"{offset:+d}: {mask:016b}")
+        case.check_error()
+    case.notes.append("clear against error beats " + ", ".join(windows))
+
 
 def build_slow(case):
     build_workload(case, count=4, latency_note="fabric latency 1000")
@@ -520,7 +724,12 @@ def build_mix(case):
     rng = case.rng
     configs = [None, None]
     written = set()
-    for _ in range(60):
+    for turn in range(60):
+        # Clears between packets, drawn apart so that the rest of the stream stays as it was
+        if turn < 45 and case.clear_rng.random() < 0.15:
+            if not case.flag():
+                case.send([(case.clear_rng.choice([0, 5, 9, 14]) << 60, 1)])
+            case.clear(exact=False)
         choice = rng.random()
         if configs[0] is None or configs[1] is None or choice < 0.08:
             set_index = 0 if configs[0] is None else (1 if configs[1] is None else rng.randrange(2))
@@ -564,7 +773,8 @@ def build_mix(case):
                 if fp.tiles <= 6:
                     break
             case.region(descriptor, filler=rng.random() < 0.2)
-    choose_errors(case, rng, 5)
+    # Error beats only after the last clear, where they must set the flag again
+    choose_errors(case, rng, 5, first_region=case.error_mark)
     case.notes.append("random packets, maps and gaps")
 
 
diff --git a/model/test_drp_model.py b/model/test_drp_model.py
index ade127d..9b1ffb5 100644
--- a/model/test_drp_model.py
+++ b/model/test_drp_model.py
@@ -227,6 +227,106 @@ def test_packet_errors():
     assert fe.sets[0].scale == 0 and fe.offset_words[25] is not None
 
 
+def test_status_clear():
+    fe = m.Frontend()
+    d = m.Descriptor(0, 0, 16, 16, 1, 0)
+
+    def feed(beats):
+        for data, last in beats:
+            fe.beat(data, last)
+
+    # A clear with no error set leaves the flag low and adds no error
+    feed(m.status_clear_packet())
+    assert not fe.error and fe.errors == [] and fe.clears == 1
+
+    # A clear after each packet error class, reserved bits set
+    feed(m.config_packet(0, small_config()))
+    feed(m.offsets_packet(1, [(0, 0)] * 49))
+    bad_strides = small_config(width=31, row_stride=1)
+    for packet in ([(7 << 60, 0), (0, 1)],
+                   m.region_packet(m.Descriptor(0, 0, 16, 16, 12, 0)),
+                   m.offsets_packet(13, [(1, 1)] * 49),
+                   [(m.region_packet(d)[0][0], 0), (0, 1)],
+                   m.config_packet(1, bad_strides)):
+        feed(packet)
+        assert fe.error and fe.state == "idle"
+        feed(m.status_clear_packet(reserved=0x0FED_CBA9_8765_4321))
+        assert not fe.error
+    assert len(fe.errors) == 5 and fe.clears == 6
+
+    # Regions, sets and offsets are untouched
+    feed(m.region_packet(d))
+    assert len(fe.regions) == 1 and fe.sets[0].scale == 1 and fe.sets[1].scale == 0
+    feed(m.status_clear_packet())
+    assert len(fe.regions) == 1 and fe.offset_words[25] is not None
+
+
+def test_status_clear_wrong_length():
+    fe = m.Frontend()
+    feed = [(m.TYPE_STATUS_CLEAR << 60, 0)]
+    d = m.Descriptor(0, 0, 16, 16, 0, 0)
+    for data, last in m.config_packet(0, small_config()) + m.offsets_packet(0, [(0, 0)] * 49):
+        fe.beat(data, last)
+
+    # A two-beat clear sets the flag, and the descriptor in its last beat is discarded
+    for data, last in feed + m.region_packet(d):
+        fe.beat(data, last)
+    assert fe.error and fe.regions == [] and fe.state == "idle"
+    assert fe.errors == ["long status clear packet"] and fe.clears == 0
+
+    # A longer one clears nothing either
+    for data, last in feed + [(0, 0), (m.TYPE_STATUS_CLEAR << 60, 1)]:
+        fe.beat(data, last)
+    assert fe.error and fe.clears == 0 and len(fe.errors) == 2
+
+    # A type 4 word inside an offset packet is data
+    fe.beat(m.status_clear_packet()[0][0], 1)
+    assert not fe.error
+    packet = m.offsets_packet(2, [(0, 0)] * 49)
+    packet[3] = (m.TYPE_STATUS_CLEAR << 60, 0)
+    packet[-1] = (m.TYPE_STATUS_CLEAR << 60, 1)
+    for data, last in packet:
+        fe.beat(data, last)
+    assert not fe.error and fe.clears == 1 and fe.offset_words[52] == m.TYPE_STATUS_CLEAR << 60
+
+    # Reset clears the count of clears with the flag
+    fe.reset()
+    assert fe.clears == 0 and not fe.error
+
+
+def test_status_flag_terms():
+    # A set term in the cycle of the clear term wins; one a cycle earlier is cleared
+    flag = m.StatusFlag()
+    flag.set_at(10)
+    flag.clear_at(11)
+    assert [flag.value(c) for c in (10, 11, 12, 13)] == [False, True, False, False]
+    flag.set_at(11)
+    assert [flag.value(c) for c in (11, 12, 13)] == [True, True, True]
+    flag.set_at(20)
+    flag.clear_at(25)
+    assert [flag.value(c) for c in (20, 21, 25, 26)] == [True, True, True, False]
+
+
+def test_clear_window_around_an_error_beat():
+    # Clear at u, error beat at u + offset: the flag in cycles u + 1 to u + 8
+    window = {offset: m.clear_window(True, offset, cycles=8) for offset in range(-4, 3)}
+    assert window[-4] == window[-3] == window[-2] == 0b0000_0001
+    assert window[-1] == 0b1111_1111
+    assert window[0] == 0b1111_1101
+    assert window[1] == 0b1111_1001
+    assert window[2] == 0b1111_0001
+    # With the flag low before, an error two cycles ahead still shows for one cycle
+    assert m.clear_window(False, -3, cycles=8) == m.clear_window(False, -2, cycles=8) == 0b0000_0001
+    assert m.clear_window(False, -1, cycles=8) == 0b1111_1110
+    # Beats taken from u - 1 on are never lost
+    assert all(m.clear_window(False, offset, cycles=8) >> 7 for offset in range(-1, 4))
+    # Without an error, the flag falls at u + 2, or later behind a configuration packet
+    assert m.clear_window(True) == 0x0001 and m.clear_window(False) == 0
+    assert m.clear_window(True, clear_delay=m.CONFIG_TAIL_CYCLES) == 0x0007
+    # A packet error decoded at u + 1 shows from u + 2
+    assert m.status_window(False, sets=(m.HEADER_TERM_CYCLES,)) == 0xFFFE
+
+
 def test_queued_region_keeps_its_configuration():
     fe = m.Frontend()
     d = m.Descriptor(0, 0, 16, 16, 0, 0)
