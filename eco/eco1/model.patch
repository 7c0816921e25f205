# ----------------------------------------------------------------------------
# model.patch Model, self-check and cases of the MAD floor
# ----------------------------------------------------------------------------

--- a/model/rfi_model.py
+++ b/model/rfi_model.py
@@ -67,6 +67,18 @@
 
 
 # ----------------------------------------------------------------------------
+# Sample rule
+# ----------------------------------------------------------------------------
+
+def mad_at_least_one(mad):
+    return max(mad, 1)
+
+
+def sample_flagged(sample, median, mad, k_sample, mad_floor=mad_at_least_one):
+    return 16 * abs(sample - median) > k_sample * mad_floor(mad)
+
+
+# ----------------------------------------------------------------------------
 # Sorted window of one channel
 # ----------------------------------------------------------------------------
 
@@ -122,12 +134,13 @@
 
 class Flagger:
 
-    def __init__(self, length=16, mad_rule=mad_two_list):
+    def __init__(self, length=16, mad_rule=mad_two_list, mad_floor=mad_at_least_one):
         if not 12 <= length <= 16:
             raise ValueError(f"window length {length} outside 12 to 16")
         self.length = length
         self.median_position = (length - 1) // 2
         self.mad_rule = mad_rule
+        self.mad_floor = mad_floor
         self.windows = [Window(length) for _ in range(CHANNELS)]
         self.detail = None
         self.reset("both")
@@ -254,6 +267,7 @@
 
         # Window update and sample rule
         medians = []
+        mads = []
         sample_flags = []
         for lane, sample in enumerate(samples):
             window = self.windows[LANES * group + lane]
@@ -264,7 +278,8 @@
             median = window.values[h]
             mad = self.mad_rule(window.values, h)
             medians.append(median)
-            sample_flags.append(16 * abs(sample - median) > self.k_sample * mad)
+            mads.append(mad)
+            sample_flags.append(sample_flagged(sample, median, mad, self.k_sample, self.mad_floor))
 
         # Frequency median and channel rule
         frequency_medians = []
@@ -280,7 +295,7 @@
         # Lanes 2 and 3 are the previous group's channels 4k-2 and 4k-1
         self.previous_medians[beat_index] = medians[2:]
         self.detail = {"group": group, "beat": beat_index, "frame": self.frame,
-                       "medians": medians, "frequency_medians": frequency_medians,
+                       "medians": medians, "mads": mads, "frequency_medians": frequency_medians,
                        "sample_flags": sample_flags, "channel_flags": channel_flags}
 
         # Warm-up
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -82,7 +82,7 @@
 # Directed window of the design review
 # ----------------------------------------------------------------------------
 
-def test_mad_directed(mad):
+def test_mad_directed(mad, mad_floor):
     values = [100] * 8 + [101] * 7 + [140]
     h = 7
     require(full_sort_mad(values, h) == 0, "full sort of the directed window is not 0")
@@ -90,10 +90,58 @@
     got = mad(values, h)
     require(got == 0, f"MAD of the directed window is {got}, expected 0")
 
-    k_sample = 0x10
-    flagged = 16 * abs(101 - values[h]) > k_sample * got
-    require(flagged, "sample 101 at K_SAMPLE 0x10 is not flagged")
-    return "MAD 0, wrong pairing 1, sample 101 flagged at K_SAMPLE 0x10"
+    # The MAD of 0 counts as 1, so 0x10 is the first K_SAMPLE that passes 101
+    require(rm.sample_flagged(101, values[h], got, 0x0F, mad_floor),
+            "sample 101 at K_SAMPLE 0x0F is not flagged")
+    require(not rm.sample_flagged(101, values[h], got, 0x10, mad_floor),
+            "sample 101 at K_SAMPLE 0x10 is flagged")
+    return "MAD 0, wrong pairing 1, sample 101 flagged at K_SAMPLE 0x0F, not at 0x10"
+
+
+# ----------------------------------------------------------------------------
+# MAD floor of the sample rule
+# ----------------------------------------------------------------------------
+
+MADS       = (0, 1, 2, 3, 4, 1024)
+K_SAMPLES  = (0x00, 0x01, 0x0F, 0x10, 0x11, 0x50, 0xFF)
+
+# First flagged deviation, worked by hand from the specification
+FIRST_FLAGGED = {(0, 0x00): 1, (0, 0x10): 2, (0, 0x50): 6, (0, 0xFF): 16,
+                 (1, 0x00): 1, (1, 0x10): 2, (1, 0x50): 6, (1, 0xFF): 16,
+                 (2, 0x10): 3, (2, 0x50): 11, (2, 0xFF): 32,
+                 (3, 0x10): 4, (3, 0x50): 16, (3, 0xFF): 48,
+                 (4, 0x10): 5, (4, 0x50): 21, (4, 0xFF): 64,
+                 (1024, 0x00): 1, (1024, 0x10): 1025}
+
+
+def test_mad_floor(mad_floor):
+    checked = 0
+    for mad in MADS:
+        for k_sample in K_SAMPLES:
+            first = None
+            for deviation in range(rm.SAMPLE_MASK + 1):
+                expected = 16 * deviation > k_sample * max(mad, 1)
+                for sample, median in ((deviation, 0), (0, deviation)):
+                    flagged = rm.sample_flagged(sample, median, mad, k_sample, mad_floor)
+                    require(flagged == expected, f"MAD {mad}, K_SAMPLE {k_sample:#04x}, sample "
+                                                 f"{sample}, median {median}: flagged {flagged}")
+                    checked += 1
+                if expected and first is None:
+                    first = deviation
+            if (mad, k_sample) in FIRST_FLAGGED:
+                require(first == FIRST_FLAGGED[mad, k_sample],
+                        f"MAD {mad}, K_SAMPLE {k_sample:#04x}: first flag at {first}, "
+                        f"expected {FIRST_FLAGGED[mad, k_sample]}")
+
+    # Window of nine 100s and seven 101s, every 101 flagged without the floor
+    values = [100] * 9 + [101] * 7
+    mad = rm.mad_two_list(values, 7)
+    require(mad == 0, f"MAD of nine 100s and seven 101s is {mad}")
+    require(not rm.sample_flagged(101, values[7], mad, rm.RESET_K_SAMPLE, mad_floor),
+            "sample 101 of nine 100s and seven 101s flagged at the reset K_SAMPLE")
+    require(rm.sample_flagged(101, values[7], mad, 0x00, mad_floor),
+            "sample 101 of nine 100s and seven 101s not flagged at K_SAMPLE 0")
+    return f"{checked} samples, {len(FIRST_FLAGGED)} first flags, nine 100s and seven 101s"
 
 
 # ----------------------------------------------------------------------------
@@ -222,7 +270,7 @@
                         else:
                             around.append(frame_medians[beat_index][neighbour])
                     frequency = sorted(around)[2]
-                    sample_rule = 16 * abs(sample - median) > k_sample * mad
+                    sample_rule = 16 * abs(sample - median) > k_sample * max(mad, 1)
                     channel_rule = 16 * abs(median - frequency) > k_channel * frequency
                     flagged_samples[lane] += sample_rule
                     flagged_channels += channel_rule
@@ -234,13 +282,13 @@
     return outputs, flagged_samples, flagged_channels
 
 
-def test_end_to_end(length, frame_count, k_sample, k_channel, bypass, mad):
+def test_end_to_end(length, frame_count, k_sample, k_channel, bypass, mad, mad_floor):
     rng = random.Random(3000 + length + 100 * bypass)
     frames = test_spectra(rng, frame_count)
     expected, expected_samples, expected_channels = reference_run(
         length, frames, k_sample, k_channel, bypass)
 
-    flagger = rm.Flagger(length, mad_rule=mad)
+    flagger = rm.Flagger(length, mad_rule=mad, mad_floor=mad_floor)
     flagger.write(rm.ADDR_K_SAMPLE, k_sample)
     flagger.write(rm.ADDR_K_CHANNEL, k_channel)
     flagger.write(rm.ADDR_CONTROL, rm.CONTROL_ENABLE | (rm.CONTROL_BYPASS if bypass else 0))
@@ -362,21 +410,30 @@
 # Runner
 # ----------------------------------------------------------------------------
 
+def mad_unfloored(mad):
+    return mad
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--break-mad", action="store_true",
                         help="use the wrong pairing A[i], B[h-i] in the model")
+    parser.add_argument("--break-floor", action="store_true",
+                        help="use the sample rule without the MAD floor in the model")
     arguments = parser.parse_args()
     mad = rm.mad_wrong_pairing if arguments.break_mad else rm.mad_two_list
+    floor = mad_unfloored if arguments.break_floor else rm.mad_at_least_one
 
     tests = [(f"mad_random L={length}", lambda length=length: test_mad_random(length, mad))
              for length in LENGTHS]
-    tests += [("mad_directed", lambda: test_mad_directed(mad)),
+    tests += [("mad_directed", lambda: test_mad_directed(mad, floor)),
+              ("mad_floor", lambda: test_mad_floor(floor)),
               ("window_update L=12", lambda: test_window(12)),
               ("window_update L=16", lambda: test_window(16)),
-              ("end_to_end L=12", lambda: test_end_to_end(12, 3, 0x30, 0x0C, False, mad)),
-              ("end_to_end L=16", lambda: test_end_to_end(16, 4, 0x50, 0x08, False, mad)),
-              ("end_to_end L=16 bypass", lambda: test_end_to_end(16, 3, 0x50, 0x08, True, mad)),
+              ("end_to_end L=12", lambda: test_end_to_end(12, 3, 0x30, 0x0C, False, mad, floor)),
+              ("end_to_end L=16", lambda: test_end_to_end(16, 4, 0x50, 0x08, False, mad, floor)),
+              ("end_to_end L=16 bypass",
+               lambda: test_end_to_end(16, 3, 0x50, 0x08, True, mad, floor)),
               ("control", test_control)]
 
     passed = failed = 0
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -123,19 +123,21 @@
 
 class Case:
 
-    def __init__(self, name, description, seed, shadow_rule=None):
+    def __init__(self, name, description, seed, shadows=None):
         self.name = name
         self.rng = random.Random(seed)
         self.model = rm.Flagger(WINDOW_LENGTH)
-        self.shadow = rm.Flagger(WINDOW_LENGTH, mad_rule=shadow_rule) if shadow_rule else None
-        self.lines = [f"# {name}.case    generated by model/gen_cases.py, do not edit",
+        self.shadows = {key: rm.Flagger(WINDOW_LENGTH, **rules)
+                        for key, rules in (shadows or {}).items()}
+        self.lines = [f"# {name}.case    generated by model/gen_cases.py with eco/eco1/model.patch, "
+                      "do not edit",
                       f"# window length {WINDOW_LENGTH}"]
         self.lines += [f"# {line}" for line in description]
         self.beats = 0
         self.accepted = 0
         self.flagged = 0
         self.replaced = 0
-        self.discriminating = 0
+        self.discriminating = dict.fromkeys(self.shadows, 0)
         self.edge_flags = {0: 0, rm.GROUPS - 1: 0}
         self.idle_cycles = 0
 
@@ -156,9 +158,9 @@
         word = rm.pack(samples)
         was_synced = self.model.synced
         result = self.model.beat(sof, word)
-        if self.shadow:
-            if self.shadow.beat(sof, word) != result:
-                self.discriminating += 1
+        for key, shadow in self.shadows.items():
+            if shadow.beat(sof, word) != result:
+                self.discriminating[key] += 1
 
         if result is not None and not was_synced:
             require(self.cycles_since_reset >= self.resync_guard,
@@ -181,8 +183,8 @@
 
     def write(self, address, value):
         self.model.write(address, value)
-        if self.shadow:
-            self.shadow.write(address, value)
+        for shadow in self.shadows.values():
+            shadow.write(address, value)
         self.lines.append(f"W {address:02x} {value:08x}")
 
     def read(self, address, expected=None):
@@ -203,8 +205,8 @@
             require(self.model.configuration() == self.model.default_configuration(),
                     f"{self.name}: register reset with the configuration away from reset values")
         self.model.reset(which)
-        if self.shadow:
-            self.shadow.reset(which)
+        for shadow in self.shadows.values():
+            shadow.reset(which)
         if which in ("main", "both"):
             self.resync_guard = math.ceil(nanoseconds / CLOCK_NS) + RESYNC_CYCLES
             self.cycles_since_reset = 0
@@ -300,10 +302,10 @@
 
 
 def case_mad():
-    case = Case("mad", ["MAD of tied windows at K_SAMPLE 1.0 (0x10), the window of eight 100s,",
-                        "seven 101s and one 140 on channel 1000 ends in frame 2, group 250,",
-                        "beat 7, with a sample 101 that the sample rule must flag"],
-                seed=103, shadow_rule=rm.mad_wrong_pairing)
+    case = Case("mad", ["MAD of tied windows at K_SAMPLE 1.0 (0x10), the window on channel 1000",
+                        "with a MAD of 1 and a deviation of rank 8 of 2 ends in frame 2,",
+                        "group 250, beat 7, with a sample 102 that the sample rule must flag"],
+                seed=103, shadows={"pairing": {"mad_rule": rm.mad_wrong_pairing}})
     sky = Sky(seed=1103)
     case.idle(600)
     case.write(rm.ADDR_K_SAMPLE, 0x10)
@@ -317,10 +319,12 @@
             for channel in range(992, 1024):
                 spectrum[channel] = 100 + case.rng.choice(steps)
 
+    # A MAD of 0 counts as 1, so the directed window needs a MAD of 1 to tell
+    # the pairings apart
     directed = 1000
     for beat_index in range(rm.BLOCK_BEATS):
-        frames[2][beat_index][directed] = 100
-        frames[3][beat_index][directed] = (101, 101, 101, 101, 101, 101, 140, 101)[beat_index]
+        frames[2][beat_index][directed] = (100, 98, 100, 102, 99, 100, 98, 100)[beat_index]
+        frames[3][beat_index][directed] = (101, 102, 100, 102, 101, 102, 140, 102)[beat_index]
 
     case.stream(frames[0], start=at(496))
     case.comment("frames 0 and 1, warm-up")
@@ -330,24 +334,25 @@
     case.comment("frame 2")
     group, lane = divmod(directed, rm.LANES)
     case.stream(frames[3], stop=at(group, 7))
-    case.comment("directed sample 101 on channel 1000, flagged")
+    case.comment("directed sample 102 on channel 1000, flagged")
     case.stream(frames[3], start=at(group, 7), stop=at(group, 7) + 1)
     detail = case.model.detail
+    window = [98] * 2 + [99] + [100] * 5 + [101] * 2 + [102] * 5 + [140]
     require((detail["group"], detail["beat"]) == (group, 7), "mad: directed beat misplaced")
-    require(case.model.windows[directed].values == [100] * 8 + [101] * 7 + [140],
-            "mad: directed window not formed")
+    require(case.model.windows[directed].values == window, "mad: directed window not formed")
+    require(detail["mads"][lane] == 1, f"mad: directed MAD is {detail['mads'][lane]}, not 1")
     require(detail["sample_flags"][lane] and not detail["channel_flags"][lane],
             "mad: directed sample not flagged by the sample rule alone")
-    require(not case.shadow.detail["sample_flags"][lane],
+    require(not case.shadows["pairing"].detail["sample_flags"][lane],
             "mad: the wrong pairing also flags the directed sample")
     case.stream(frames[3], start=at(group, 7) + 1)
 
     case.comment("frame 3")
     case.stream(frames[4], stop=at(64))
     case.read_counters()
-    require(case.discriminating >= 50,
-            f"mad: only {case.discriminating} beats tell the two pairings apart")
-    case.comment(f"{case.discriminating} beats differ under the pairing A[i], B[h-i]")
+    discriminating = case.discriminating["pairing"]
+    require(discriminating >= 50, f"mad: only {discriminating} beats tell the two pairings apart")
+    case.comment(f"{discriminating} beats differ under the pairing A[i], B[h-i]")
     return case
 
 
@@ -561,6 +566,159 @@
     case.read_counters()
     return case
 
+
+# ----------------------------------------------------------------------------
+# MAD floor
+# ----------------------------------------------------------------------------
+
+FLOOR_MADS      = (0, 1, 2, 3, 4, 1024)
+FLOOR_K_SAMPLES = ((0x00, 0x10), (0x50, 0xFF))
+FLOOR_SPAN      = 32
+
+# Largest deviation that every median of the case leaves inside 12 bits
+FLOOR_REACH     = 1800
+
+# Three test samples in every 16 time indices of a channel, so the 13
+# others fix the median and the MAD whatever the test samples are
+FLOOR_TESTS      = (0, 5, 11)
+FLOOR_BACKGROUND = (0, 1, -1, 0, 1, -1, 0, 1, -1, 0, 1, -1, 1)
+
+
+def floor_none(mad):
+    return mad
+
+
+def floor_zero_as_two(mad):
+    return 2 if mad == 0 else mad
+
+
+def floor_two(mad):
+    return max(mad, 2)
+
+
+def floor_every(mad):
+    return mad | 1
+
+
+def floor_bit_one(mad):
+    return mad if mad & 2 else mad | 1
+
+
+WRONG_FLOORS = (floor_none, floor_zero_as_two, floor_two, floor_every, floor_bit_one)
+
+
+def floor_channel(channel):
+    """(MAD, median, phase) of a channel, with one MAD for each group."""
+    mad = FLOOR_MADS[channel // rm.LANES % len(FLOOR_MADS)]
+    return mad, 1900 + channel * 37 % 200, channel * 7 % 16
+
+
+def floor_deviations(mad, k_sample):
+    """Deviations of one MAD and k_sample, either side of the first flag first."""
+    first = k_sample * max(mad, 1) // 16 + 1
+    edge = [deviation for deviation in (first - 1, first, first + 1) if deviation <= FLOOR_REACH]
+    return edge + [deviation for deviation in range(FLOOR_SPAN + 1) if deviation not in edge]
+
+
+class FloorSky:
+    """Frames of the MAD floor case and the (frame, beat, channel) of each test sample."""
+
+    def __init__(self, seed):
+        self.rng = random.Random(seed)
+        self.taken = {}
+        self.tests = set()
+
+    def test_sample(self, frame, beat_index, channel, median, mad, k_sample):
+        if k_sample is None:
+            return median + self.rng.choice((-1, 1)) * self.rng.randrange(41)
+        deviations = floor_deviations(mad, k_sample)
+        key = (channel % rm.LANES, mad, k_sample)
+        count = self.taken.get(key, 0)
+        self.taken[key] = count + 1
+        index, cycle = count % len(deviations), count // len(deviations)
+        deviation = deviations[index]
+        self.tests.add((frame, beat_index, channel))
+        return median + deviation if (index + cycle) % 2 == 0 else median - deviation
+
+    def frame(self, number, k_samples):
+        """k_samples gives each half of the frame its K_SAMPLE, None in warm-up."""
+        spectra = [[0] * rm.CHANNELS for _ in range(rm.BLOCK_BEATS)]
+        for channel in range(rm.CHANNELS):
+            mad, median, phase = floor_channel(channel)
+            k_sample = k_samples[channel * 2 // rm.CHANNELS]
+            for beat_index in range(rm.BLOCK_BEATS):
+                position = (number * rm.BLOCK_BEATS + beat_index + phase) % 16
+                if position in FLOOR_TESTS:
+                    value = self.test_sample(number, beat_index, channel, median, mad, k_sample)
+                else:
+                    background = position - sum(test < position for test in FLOOR_TESTS)
+                    value = median + FLOOR_BACKGROUND[background] * mad
+                spectra[beat_index][channel] = value
+        return spectra
+
+
+def case_madfloor():
+    case = Case("madfloor", ["sample rule with the MAD counted as at least 1: windows with MADs of",
+                             "0, 1, 2, 3, 4 and 1024, deviations of 0 to 32 and one either side",
+                             "of the first flag, K_SAMPLE 0, 1.0, 5.0 and 15.9375"],
+                seed=107, shadows={floor.__name__: {"mad_floor": floor} for floor in WRONG_FLOORS})
+    sky = FloorSky(seed=1107)
+    half = at(rm.GROUPS // 2)
+    case.idle(600)
+    case.write(rm.ADDR_K_SAMPLE, FLOOR_K_SAMPLES[0][0])
+    case.read(rm.ADDR_K_SAMPLE, FLOOR_K_SAMPLES[0][0])
+
+    frames = [sky.frame(number, (None, None)) for number in range(2)]
+    frames += [sky.frame(number + 2, k_samples) for number, k_samples in enumerate(FLOOR_K_SAMPLES)]
+    case.comment("lead-in, discarded until bf_sof")
+    case.stream(frames[0], start=at(504))
+    case.comment("frames 0 and 1, warm-up")
+    case.stream(frames[0])
+    case.stream(frames[1])
+
+    # Every beat of the flagged frames is checked against the window's design
+    covered = set()
+    for number, k_samples in enumerate(FLOOR_K_SAMPLES, 2):
+        for start, stop, k_sample in ((0, half, k_samples[0]), (half, rm.FRAME_BEATS, k_samples[1])):
+            if case.model.k_sample != k_sample:
+                case.write(rm.ADDR_K_SAMPLE, k_sample)
+                case.read(rm.ADDR_K_SAMPLE, k_sample)
+            case.comment(f"frame {number}, groups {start // rm.BLOCK_BEATS} to "
+                         f"{stop // rm.BLOCK_BEATS - 1} at K_SAMPLE 0x{k_sample:02X}")
+            for position in range(start, stop):
+                group, beat_index = divmod(position, rm.BLOCK_BEATS)
+                first = rm.LANES * group
+                case.beat(int(position == 0), frames[number][beat_index][first:first + rm.LANES])
+                detail = case.model.detail
+                for lane in range(rm.LANES):
+                    channel = first + lane
+                    mad, median, _ = floor_channel(channel)
+                    sample = frames[number][beat_index][channel]
+                    require(detail["medians"][lane] == median and detail["mads"][lane] == mad,
+                            f"madfloor: channel {channel} has median {detail['medians'][lane]} "
+                            f"and MAD {detail['mads'][lane]}, planned {median} and {mad}")
+                    require(not detail["channel_flags"][lane],
+                            f"madfloor: channel {channel} flagged by the channel rule")
+                    expected = 16 * abs(sample - median) > k_sample * max(mad, 1)
+                    require(detail["sample_flags"][lane] == expected,
+                            f"madfloor: sample {sample} of channel {channel} flagged "
+                            f"{detail['sample_flags'][lane]}")
+                    if (number, beat_index, channel) in sky.tests:
+                        covered.add((lane, mad, k_sample, abs(sample - median)))
+        case.read_counters()
+
+    missing = [(lane, mad, k_sample, deviation) for lane in range(rm.LANES) for mad in FLOOR_MADS
+               for pair in FLOOR_K_SAMPLES for k_sample in pair
+               for deviation in floor_deviations(mad, k_sample)
+               if (lane, mad, k_sample, deviation) not in covered]
+    require(not missing, f"madfloor: {len(missing)} planned samples missing, first {missing[:4]}")
+    for floor, discriminating in case.discriminating.items():
+        require(discriminating > 0, f"madfloor: {floor} gives the same beats")
+        case.comment(f"{discriminating} beats differ under {floor}")
+    case.read(rm.ADDR_STATUS, 3)
+    return case
+
+
 # ----------------------------------------------------------------------------
 # Main
 # ----------------------------------------------------------------------------
@@ -572,7 +730,8 @@
     arguments.out.mkdir(parents=True, exist_ok=True)
 
     total = 0
-    for build in (case_workload, case_idle, case_mad, case_config, case_soferr, case_reset):
+    for build in (case_workload, case_idle, case_mad, case_config, case_soferr, case_reset,
+                  case_madfloor):
         case = build()
         size = case.save(arguments.out)
         total += size
