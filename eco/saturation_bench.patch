diff -ruN a/model/frc_model.py b/model/frc_model.py
--- a/model/frc_model.py	2026-12-23 06:25:17.877917116 +0000
+++ b/model/frc_model.py	2026-12-23 07:24:01.490397112 +0000
@@ -5,6 +5,11 @@
 BANKS = 8
 BANK_WORDS = 64
 LATENCY = 9
+REVISION = 1
+
+# cycles from a beat at the input pins until a read shows its saturation flag
+ACC_SATURATED_CYCLES = 9
+OUT_SATURATED_CYCLES = 10
 
 # register map
 CTRL = 0x000
@@ -24,7 +29,11 @@
 RANGE_ERROR = 1 << 9
 FRAME_ERROR = 1 << 10
 DROP_ERROR = 1 << 11
+ACC_SATURATED = 1 << 12
+OUT_SATURATED = 1 << 13
 ERROR_FLAGS = ACCESS_ERROR | RANGE_ERROR | FRAME_ERROR | DROP_ERROR
+SATURATION_FLAGS = ACC_SATURATED | OUT_SATURATED
+STICKY_FLAGS = ERROR_FLAGS | SATURATION_FLAGS
 
 STEP_RESET = 0x8000
 FOLD_RESET = 64
@@ -44,15 +53,35 @@
     return max(low, min(high, value))
 
 
+def clipped(value, bits):
+    return saturate(value, bits) != value
+
+
 def product(sample, tap):
     """12-bit signed sample times unsigned Q1.11 tap, truncated to 4 fractional bits."""
     return (sample * tap) >> 7
 
 
-def output_value(acc, shift):
+def output_unclipped(acc, shift):
     if shift:
         acc += 1 << (shift - 1)
-    return saturate(acc >> shift, 16)
+    return acc >> shift
+
+
+def output_value(acc, shift):
+    return saturate(output_unclipped(acc, shift), 16)
+
+
+def output_clipped(acc, shift, strict=False):
+    """Whether out_saturated counts this output as clipped.
+
+    Release 1.2 takes the low limit from the quotient before the round-up, so a value
+    that the round-up carries onto -0x8000 counts as clipped. With strict, only a value
+    outside 16 bits after the shift and rounding counts.
+    """
+    rounded = output_unclipped(acc, shift)
+    low = rounded if strict else acc >> shift
+    return rounded > 0x7FFF or low < -0x8000
 
 
 def frame_beats(lanes):
@@ -96,15 +125,24 @@
     Register accesses are taken one at a time, in the order the host makes them. The
     caller says whether the pipeline is draining at that moment (busy), because that
     depends on the timing of the traffic and not on the model's state.
+
+    Time counts the calls of cycle(), one per core cycle of traffic. A saturation flag
+    becomes visible some cycles after its beat, so an access may give the cycle of its
+    decode (at), and an access without one sees every flag of the traffic so far.
+
+    By default out_saturated is set as release 1.2 sets it, and strict gives the
+    definition on the rounded value instead (see output_clipped).
     """
 
-    def __init__(self, lanes=8):
+    def __init__(self, lanes=8, strict=False):
         assert 4 <= lanes <= 8
         self.lanes = lanes
+        self.strict = strict
         self.beats_per_frame = frame_beats(lanes)
         self.tables = [[0] * TABLE_WORDS for _ in range(2)]
         self.acc_re = [0] * (BANKS * BANK_WORDS)
         self.acc_im = [0] * (BANKS * BANK_WORDS)
+        self.time = 0
         self.core_reset()
 
     # resets
@@ -121,13 +159,42 @@
         self.frame_open = False
         self.beat = 0
         self.accepted = False
+        self.clips = 0
+        self.pending = []
+
+    # saturation flags
+
+    def settle(self, at=None):
+        """Move the flags that are visible by cycle at (all of them without at) into the flags."""
+        kept = []
+        for visible, bits in self.pending:
+            if at is None or visible <= at:
+                self.flags |= bits
+            else:
+                kept.append((visible, bits))
+        self.pending = kept
+
+    def flags_at(self, at):
+        flags = self.flags
+        for visible, bits in self.pending:
+            if visible <= at:
+                flags |= bits
+        return flags
+
+    def setting_at(self, at):
+        """Flags whose set term is high in cycle at, so that they are visible from at + 1."""
+        bits = 0
+        for visible, flag in self.pending:
+            if visible == at + 1:
+                bits |= flag
+        return bits
 
     # register port
 
     def refused(self, busy):
         return self.enable or busy
 
-    def reg_write(self, address, data, busy=False):
+    def reg_write(self, address, data, busy=False, at=None):
         data &= 0xFFFFFFFF
         if address == CTRL:
             enable = data & 1
@@ -140,7 +207,11 @@
                 self.frame_open = False
             self.enable = enable
         elif address == STATUS:
-            self.flags &= ~(data & ERROR_FLAGS)
+            self.settle(at)
+            clear = data & STICKY_FLAGS
+            if at is not None:
+                clear &= ~self.setting_at(at)
+            self.flags &= ~clear
         elif address in (STEP, FOLD, SHIFT):
             if self.refused(busy):
                 self.flags |= ACCESS_ERROR
@@ -163,10 +234,11 @@
             table = (address - TABLE0) // TABLE_WORDS
             self.tables[table][(address - TABLE0) % TABLE_WORDS] = data & TABLE_MASK
 
-    def reg_read(self, address, busy=False):
+    def reg_read(self, address, busy=False, at=None):
         if address == CTRL:
             return self.enable
         if address == STATUS:
+            self.settle(at)
             return self.status(busy)
         if address == STEP:
             return self.step
@@ -175,7 +247,7 @@
         if address == SHIFT:
             return self.shift
         if address == INFO:
-            return self.lanes
+            return (REVISION << 4) | self.lanes
         if address == FRAMES:
             return self.frames
         if TABLE0 <= address < TABLE1 + TABLE_WORDS:
@@ -202,7 +274,18 @@
 
     def cycle(self, valid, sof, re, im):
         """One core cycle at the input pins. Returns the bins that this beat finishes."""
+        now = self.time
+        self.time += 1
         self.accepted = False
+        self.clips = 0
+        outputs = self.beat_cycle(valid, sof, re, im)
+        if self.clips & ACC_SATURATED:
+            self.pending.append((now + ACC_SATURATED_CYCLES, ACC_SATURATED))
+        if self.clips & OUT_SATURATED:
+            self.pending.append((now + OUT_SATURATED_CYCLES, OUT_SATURATED))
+        return outputs
+
+    def beat_cycle(self, valid, sof, re, im):
         if not valid:
             return []
         if sof:
@@ -249,12 +332,18 @@
             assert count <= 4
             assert -(1 << 18) <= sum_re < (1 << 18) and -(1 << 18) <= sum_im < (1 << 18)
             index = p % m
-            acc_re = saturate(self.acc_re[index] + sum_re, 24)
-            acc_im = saturate(self.acc_im[index] + sum_im, 24)
+            sum_re += self.acc_re[index]
+            sum_im += self.acc_im[index]
+            if clipped(sum_re, 24) or clipped(sum_im, 24):
+                self.clips |= ACC_SATURATED
+            acc_re = saturate(sum_re, 24)
+            acc_im = saturate(sum_im, 24)
             if final:
                 lane = index % BANKS
                 assert lane not in lanes_used
                 lanes_used.add(lane)
+                if output_clipped(acc_re, self.shift, self.strict) or output_clipped(acc_im, self.shift, self.strict):
+                    self.clips |= OUT_SATURATED
                 outputs.append(Output(lane, index, output_value(acc_re, self.shift), output_value(acc_im, self.shift)))
                 acc_re = 0
                 acc_im = 0
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 06:25:17.877941166 +0000
+++ b/model/gen_cases.py	2026-12-23 07:29:40.878554749 +0000
@@ -41,6 +41,8 @@
 OP_HEADER = 24
 OP_FRAME_START = 25
 OP_FRAME_START_REPORT = 26
+OP_TIMED = 27
+OP_SATURATION_FIGURES = 28
 
 HEADER_MAGIC = 0x46524331
 
@@ -50,6 +52,10 @@
 RESET_CORE = 1
 RESET_CFG = 2
 
+# timing trials of the saturation flags, as the bench numbers them
+TRIAL_ACC = 1
+TRIAL_OUT = 2
+
 CORE_RESET_CYCLES = 4
 CFG_RESET_CYCLES = 4
 
@@ -63,19 +69,35 @@
 TRANSFER_CORE_CYCLES = 44
 
 
+class Timed:
+    """A register access whose decode cycle is cycle rel of the segment that it goes with.
+
+    A timing trial names the flag it measures and the line of the beat that sets it.
+    """
+
+    def __init__(self, rel, address, data=0, write=False, trial=0, line=0):
+        self.rel = rel
+        self.address = address
+        self.data = data
+        self.write = write
+        self.trial = trial
+        self.line = line
+
+
 class Case:
     """One run of the testbench: a script of operations and the data it refers to."""
 
-    def __init__(self, name, lanes=8, seed=1):
+    def __init__(self, name, lanes=8, seed=1, strict=False):
         self.name = name
         self.lanes = lanes
         self.rng = random.Random(seed)
-        self.model = m.FrcModel(lanes)
+        self.model = m.FrcModel(lanes, strict=strict)
         self.ops = []
         self.beats = []
         self.expect = []
         self.tables = []
         self.table_sets = {}
+        self.traffic = None
         self.op(OP_HEADER, HEADER_MAGIC, lanes)
 
     # register port
@@ -85,12 +107,22 @@
         return len(self.ops) - 1
 
     def write(self, address, data, busy=False):
-        self.model.reg_write(address, data, busy)
+        at = None
+        if address == m.STATUS and self.traffic is not None:
+            # during traffic the model cannot tell which flags such a write meets
+            assert not data & m.SATURATION_FLAGS, "clear the saturation flags during traffic with a timed write"
+            at = self.model.time
+        self.model.reg_write(address, data, busy, at=at)
         self.op(OP_WRITE, address, data)
 
     def read(self, address, busy=False, mask=0xFFFFFFFF):
-        value = self.model.reg_read(address, busy)
-        self.op(OP_READ, address, value & mask, mask)
+        at = None
+        if address == m.STATUS and self.traffic is not None:
+            at = self.model.time
+        value = self.model.reg_read(address, busy, at=at)
+        index = self.op(OP_READ, address, value & mask, mask)
+        if at is not None and mask & m.SATURATION_FLAGS:
+            self.traffic.append((index, at))
 
     def read_all(self):
         for address in (m.CTRL, m.STATUS, m.STEP, m.FOLD, m.SHIFT, m.INFO, m.FRAMES):
@@ -147,17 +179,28 @@
 
     # data path
 
-    def segment(self, lines, events=(), asynchronous=False, mark_frames=False, deadline=None):
+    def segment(self, lines, events=(), asynchronous=False, mark_frames=False, deadline=None, timed=None):
         """Play lines from the next core cycle on.
 
         events are (line, action) pairs. An action runs on the model just before that
         line, and appends the operations that the bench runs concurrently with the
-        segment from that line on.
+        segment from that line on. A timed access (Timed) is made by the bench at its
+        decode cycle, to which the bench aligns the start of the segment.
         """
         beat_start = len(self.beats)
         exp_start = len(self.expect)
+
+        # every flag of earlier traffic shows by the time the next segment starts
+        self.model.settle()
+        base = self.model.time
+        events = list(events)
+        if timed is not None:
+            events.insert(0, (min(timed.rel, len(lines)), self.timed_access(timed, base)))
+            if deadline is None:
+                deadline = max(len(lines), timed.rel + 64)
         pending = sorted(events, key=lambda e: e[0])
         concurrent = asynchronous or bool(pending)
+        self.traffic = []
         segment_op = self.op(OP_SEGMENT | (FLAG_ASYNC if concurrent else 0))
         last_beat = {}
         for i, line in enumerate(lines):
@@ -173,6 +216,8 @@
                 self.expect.append((i + m.LATENCY, tag, o.lane, o.index, o.re, o.im))
         while pending:
             pending.pop(0)[1](len(lines))
+        self.check_traffic_reads(base + (len(lines) if deadline is None else deadline))
+        self.traffic = None
         self.ops[segment_op][1:] = [beat_start, len(lines), exp_start, len(self.expect) - exp_start]
         if mark_frames:
             marks = []
@@ -182,6 +227,30 @@
         if concurrent:
             self.op(OP_JOIN, len(lines) if deadline is None else deadline)
 
+    def timed_access(self, timed, base):
+        """The timed operation goes ahead of the segment, and the model serves it at its line."""
+        mask = 0xFFFFFFFF & ~m.EMPTY
+        word = timed.address | (1 << 12 if timed.write else 0) | (timed.trial << 16) | (timed.line << 20)
+        index = self.op(OP_TIMED, timed.rel, word, timed.data, mask)
+
+        def serve(_line):
+            at = base + timed.rel
+            if timed.write:
+                self.model.reg_write(timed.address, timed.data, busy=True, at=at)
+            else:
+                self.ops[index][3] = self.model.reg_read(timed.address, busy=True, at=at) & mask
+
+        return serve
+
+    def check_traffic_reads(self, last):
+        """A STATUS read made during traffic at no stated cycle may decode at any cycle up to
+        the segment's deadline, so its saturation flags must not change in that span."""
+        for index, at in self.traffic:
+            expected = self.ops[index][2] & m.SATURATION_FLAGS
+            for cycle in range(at, last + 1):
+                assert self.model.flags_at(cycle) & m.SATURATION_FLAGS == expected, \
+                    f"{self.name}: a saturation flag changes while an untimed STATUS read may decode"
+
     def sample(self, amplitude):
         value = int(round(self.rng.gauss(0, amplitude)))
         return max(-2048, min(2047, value))
@@ -441,6 +510,9 @@
     case.segment(case.frame_lines(amplitude=500)[:77])
     case.disable()
     frame_starts_in_transfers(case)
+
+    # INFO revision, and the saturation flags against their writes, resets, enables and timing
+    saturation_control(case)
     return case
 
 
@@ -675,6 +747,9 @@
         case.write(m.STATUS, m.FRAME_ERROR)
         case.disable()
     case.read(m.FRAMES)
+
+    # saturation flags at every accumulator and output limit
+    saturation_arithmetic(case)
     return case
 
 
@@ -785,6 +860,485 @@
         case.disable()
 
 
+# Saturation status. These tables have every tap B zero, so that at STEP 0x8000
+# and M = 128 output bin b is the sum of tap A of input bins 2p and 2p+1 over
+# its positions p = b + 128w. Tap A is full scale, except on input bin 2b+1 of
+# the first wrap, where a tap of 128 passes the sample through exactly, so a
+# sum can be set to the unit. Frames cut at input bin 768 never reach the last
+# wrap, which holds the final flags, so their partial sums pile up unsent.
+SAT_STEP = 0x8000
+SAT_FOLD = 16
+SAT_BINS = SAT_FOLD * 8
+FULL_TAP = 4095
+UNIT_TAP = 128
+FULL_PRODUCT = m.product(2047, FULL_TAP)
+CUT_BIN = 3 * 2 * SAT_BINS
+ACC_HIGH = (1 << 23) - 1
+ACC_LOW = -(1 << 23)
+
+
+def saturation_tables(finals=None):
+    taps_a = [FULL_TAP] * m.FRAME_BINS
+    for b in range(SAT_BINS):
+        taps_a[2 * b + 1] = UNIT_TAP
+    if finals is None:
+        finals = m.physical_finals(SAT_STEP, SAT_FOLD)
+    return m.build_table(taps_a, [0] * m.FRAME_BINS, finals)
+
+
+def bin_inputs(b, wraps):
+    """Input bins of output bin b in the given wraps: the full-scale ones, then the unit one."""
+    full = [2 * (b + SAT_BINS * w) + j for w in wraps for j in range(2) if (w, j) != (0, 1)]
+    unit = [2 * b + 1] if 0 in wraps else []
+    return full, unit
+
+
+def split_sum(total, full, unit):
+    """Samples for full-scale and unit taps whose products add up to total exactly. Each has the
+    sign of total, so the running sum moves straight toward it and clips only where total does."""
+    samples = []
+    rest = total
+    for _ in range(full):
+        x = max(-2048, min(2047, int(rest * 128 / FULL_TAP)))
+        while abs(m.product(x, FULL_TAP)) > abs(rest):
+            x += -1 if x > 0 else 1
+        samples.append(x)
+        rest -= m.product(x, FULL_TAP)
+    for _ in range(unit):
+        x = max(-2048, min(2047, rest))
+        samples.append(x)
+        rest -= x
+    assert rest == 0, f"no exact split of {total}"
+    return samples
+
+
+def add_sums(samples, b, sums, wraps, frames=1):
+    """Spread sums = (re, im) of bin b over its inputs in the given wraps of several frames."""
+    full, unit = bin_inputs(b, wraps)
+    slots = [(i // len(full), full[i % len(full)]) for i in range(len(full) * frames)]
+    slots += [(frame, k) for frame in range(frames) for k in unit]
+    for component, total in enumerate(sums):
+        for (frame, k), x in zip(slots, split_sum(total, len(full) * frames, len(unit) * frames)):
+            samples[frame].setdefault(k, [0, 0])[component] = x
+
+
+def sample_lines(case, samples, beats, masked=(0, 0)):
+    """The first beats of a frame, with samples[k] = (re, im) on input bin k and zero elsewhere,
+    and masked on the lanes past bin 1023."""
+    lines = []
+    for beat in range(beats):
+        re = [0] * 8
+        im = [0] * 8
+        for lane in range(case.lanes):
+            k = beat * case.lanes + lane
+            re[lane], im[lane] = samples.get(k, (0, 0)) if k < m.FRAME_BINS else masked
+        lines.append((1, 1 if beat == 0 else 0, re, im))
+    return lines
+
+
+def frames_for(totals, inputs):
+    """Frames that reach the largest total, when each adds to a bin through its full-scale inputs and one unit input."""
+    largest = max(abs(t) for sums in totals.values() for t in sums)
+    return max(1, -(-largest // (inputs * FULL_PRODUCT + 2047)))
+
+
+def preload_lines(case, totals):
+    """Cut frames that bring each bin b to the exact sums totals[b] = (re, im) without sending it."""
+    frames = frames_for(totals, 5)
+    samples = [{} for _ in range(frames)]
+    for b, sums in totals.items():
+        add_sums(samples, b, sums, (0, 1, 2), frames)
+    lines = []
+    for frame in samples:
+        lines.extend(sample_lines(case, frame, CUT_BIN // case.lanes))
+    return lines
+
+
+def whole_lines(case, totals=None, masked=(0, 0), frames=1):
+    """Whole frames that add totals[b] = (re, im) to bin b and finish every bin."""
+    samples = [{} for _ in range(frames)]
+    for b, sums in (totals or {}).items():
+        add_sums(samples, b, sums, (0, 1, 2, 3), frames)
+    lines = []
+    for frame in samples:
+        lines.extend(sample_lines(case, frame, m.frame_beats(case.lanes), masked))
+    return lines
+
+
+def last_wrap_lines(case, pushes):
+    """A whole frame in which only the last contribution of bin b, pushes[b] = (re, im) on a
+    full-scale tap, is not zero. Bin 0 finishes one position later and is left out."""
+    samples = {}
+    for b, sample in pushes.items():
+        assert b != 0
+        samples[2 * (b + 3 * SAT_BINS) + 1] = sample
+    return sample_lines(case, samples, m.frame_beats(case.lanes))
+
+
+def kick_lines(case, kicks):
+    """A frame cut after the beat that adds kicks[b] = (re, im) to each bin b through its unit tap,
+    so that the last update of the run is the kick."""
+    samples = {2 * b + 1: sample for b, sample in kicks.items()}
+    return sample_lines(case, samples, max(samples) // case.lanes + 1)
+
+
+def kick_line(case, b):
+    return (2 * b + 1) // case.lanes
+
+
+def final_line(case, b):
+    return (2 * (b + 3 * SAT_BINS) + 1) // case.lanes
+
+
+def read_flags(case, expected):
+    """A STATUS read after the traffic, at which the model must show exactly the expected saturation flags."""
+    case.model.settle()
+    shown = case.model.flags & m.SATURATION_FLAGS
+    assert shown == expected, f"{case.name}: the model shows saturation flags {shown:#x}, the test wants {expected:#x}"
+    case.read(m.STATUS)
+
+
+def saturation_arithmetic(case):
+    acc = m.ACC_SATURATED
+    out = m.OUT_SATURATED
+    case.write(m.STATUS, m.STICKY_FLAGS)
+    case.load_tables(saturation_tables())
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+
+    # two bins per bank land exactly on the accumulator limits, and a third just inside them
+    totals = {}
+    for bank in range(8):
+        totals[bank] = (ACC_HIGH, ACC_LOW)
+        totals[bank + 8] = (ACC_LOW, ACC_HIGH)
+        totals[bank + 16] = (ACC_HIGH - 5, ACC_LOW + 5)
+    case.segment(preload_lines(case, totals))
+    read_flags(case, 0)
+
+    # a step onto the limit is no clip
+    case.segment(kick_lines(case, {bank + 16: (5, -5) for bank in range(8)}))
+    read_flags(case, 0)
+
+    # every bank clips alone, high and low, in I and in Q, by one unit or by full scale
+    clears = [acc, acc | out, m.STICKY_FLAGS, 0xFFFFFFFF, acc | m.FRAME_ERROR]
+    trials = 0
+    for bank in range(8):
+        step = 1 if bank < 4 else 2047
+        for b, sample in ((bank, (step, 0)), (bank, (0, -step - 1)), (bank + 8, (-step - 1, 0)), (bank + 8, (0, step))):
+            case.segment(kick_lines(case, {b: sample}))
+            read_flags(case, acc)
+            case.write(m.STATUS, clears[trials % len(clears)])
+            read_flags(case, 0)
+            trials += 1
+
+    # every bin that leaves clips its output, and adding zero clips no accumulator
+    case.segment(whole_lines(case))
+    read_flags(case, out)
+    case.write(m.STATUS, out)
+
+    # A final contribution that clips sets acc_saturated, and one that stays inside leaves it.
+    # On a full-scale tap a sample of 3 adds 95 and one of 4 adds 127 (-3 and -4 add -96 and -128).
+    for push, expected in ((3, out), (4, acc | out)):
+        pushes = {}
+        totals = {}
+        for bank in range(8):
+            b = 24 + bank
+            totals[b] = (ACC_HIGH - 100, 0) if bank % 2 == 0 else (0, ACC_LOW + 100)
+            pushes[b] = (push, 0) if bank % 2 == 0 else (0, -push)
+        case.segment(preload_lines(case, totals))
+        read_flags(case, 0)
+        case.segment(last_wrap_lines(case, pushes))
+        read_flags(case, expected)
+        case.write(m.STATUS, m.STICKY_FLAGS)
+
+    # every lane clips alone at SHIFT 0, high and low, in I and in Q
+    row = 0
+    for lane in range(8):
+        for sums in ((32768, 0), (0, -32769), (-32769, 0), (0, 32768)):
+            row = (row + 5) % SAT_FOLD
+            case.segment(whole_lines(case, {lane + 8 * row: sums}))
+            read_flags(case, out)
+            case.write(m.STATUS, out)
+            read_flags(case, 0)
+
+    # exactly 0x7FFF and -0x8000 on every lane are no clip
+    limits = {lane + 8: (32767, -32768) for lane in range(8)}
+    limits.update({lane + 16: (-32768, 32767) for lane in range(8)})
+    case.segment(whole_lines(case, limits))
+    read_flags(case, 0)
+
+    # SHIFT 1: a value that rounds up past 0x7FFF clips, values that reach the limits from inside do not
+    case.disable()
+    case.write(m.SHIFT, 1)
+    case.enable()
+    case.segment(whole_lines(case, {1: (65534, -65536), 2: (-65536, 65534), 3: (65533, -65535)}))
+    read_flags(case, 0)
+    for sums in ((65535, 0), (0, -65538)):
+        case.segment(whole_lines(case, {6: sums}))
+        read_flags(case, out)
+        case.write(m.STATUS, out)
+
+    # SHIFT 7: the data that clips at SHIFT 0 does not, and the limits move up with the shift
+    case.disable()
+    case.write(m.SHIFT, 7)
+    case.enable()
+    clips = {lane + 8 * row: ((32768, -32769) if lane % 2 else (-32769, 32768)) for lane, row in zip(range(8), (3, 7, 1, 12, 9, 2, 15, 4))}
+    case.segment(whole_lines(case, clips))
+    read_flags(case, 0)
+    edges = {5: (32767 * 128 + 63, -32768 * 128), 14: (-32768 * 128 + 63, 32767 * 128 + 63)}
+    case.segment(preload_lines(case, edges) + whole_lines(case))
+    read_flags(case, 0)
+    for b, sums in ((13, (32767 * 128 + 64, 0)), (22, (0, -32768 * 128 - 65))):
+        case.segment(preload_lines(case, {b: sums}) + whole_lines(case))
+        read_flags(case, out)
+        case.write(m.STATUS, out)
+
+    # release 1.2 also counts a value that the round-up carries onto -0x8000
+    carried_onto_low_limit(case, out)
+    case.disable()
+    case.write(m.STATUS, m.STICKY_FLAGS)
+
+
+def carried_onto_low_limit(case, expected):
+    """Values below -0x8000 that the round-up carries exactly onto it, at SHIFT 1 and 7, in I and in Q.
+    Release 1.2 sets out_saturated on them and the strict definition does not, so the caller gives the
+    flags to expect. At SHIFT 7 they run from -0x8000 * 128 - 64 to -0x8000 * 128 - 1, and both ends
+    are taken."""
+    out = m.OUT_SATURATED
+    case.disable()
+    case.write(m.SHIFT, 1)
+    case.enable()
+    for b, sums in ((2, (-65537, 65534)), (3, (65533, -65537))):
+        case.segment(whole_lines(case, {b: sums}))
+        read_flags(case, expected)
+        case.write(m.STATUS, out)
+
+    case.disable()
+    case.write(m.SHIFT, 7)
+    case.enable()
+    for b, sums in ((5, (32767 * 128 + 63, -32768 * 128 - 64)), (14, (-32768 * 128 - 64, 32767 * 128 + 63)),
+                    (27, (-32768 * 128 - 1, 0))):
+        case.segment(preload_lines(case, {b: sums}) + whole_lines(case))
+        read_flags(case, expected)
+        case.write(m.STATUS, out)
+
+
+def saturation_control(case):
+    acc = m.ACC_SATURATED
+    out = m.OUT_SATURATED
+
+    # INFO holds the revision above LANES
+    case.read(m.INFO, mask=0xF0)
+    case.read(m.INFO, mask=0x0F)
+    case.read(m.INFO)
+
+    case.write(m.STATUS, m.STICKY_FLAGS)
+    case.load_tables(saturation_tables())
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    limits = {b: (ACC_HIGH, ACC_LOW) if b % 2 == 0 else (ACC_LOW, ACC_HIGH) for b in range(SAT_BINS)}
+    case.segment(preload_lines(case, limits))
+    read_flags(case, 0)
+
+    # Timing of acc_saturated: reads that decode around cycle 9 of a beat whose update clips.
+    # frame_error stays set from here on, so that only the flag under test can change.
+    kick = {8: (1, 0)}
+    line = kick_line(case, 8)
+    for rel in range(6, 12):
+        case.segment(kick_lines(case, kick), timed=Timed(line + rel, m.STATUS, trial=TRIAL_ACC, line=line))
+        case.write(m.STATUS, acc)
+
+    # a write of 1 that decodes in the cycle before the flag shows leaves it set, a cycle later it clears it
+    for rel, expected in ((7, acc), (8, acc), (9, 0)):
+        case.segment(kick_lines(case, kick), timed=Timed(line + rel, m.STATUS, data=acc, write=True))
+        read_flags(case, expected)
+        case.write(m.STATUS, acc)
+
+    # W1C while every beat of a cut frame clips: acc_saturated stays set
+    flood = {}
+    for b, sums in limits.items():
+        full, unit = bin_inputs(b, (0, 1, 2))
+        for k in full + unit:
+            flood[k] = tuple(2047 if total > 0 else -2048 for total in sums)
+    flood_lines = sample_lines(case, flood, CUT_BIN // case.lanes)
+    case.segment(flood_lines, timed=Timed(60, m.STATUS, data=acc | out, write=True))
+    read_flags(case, acc)
+
+    # W1C while every bin that leaves clips: out_saturated stays set, acc_saturated is cleared
+    case.segment(whole_lines(case), timed=Timed(final_line(case, 64) + 10, m.STATUS, data=acc | out, write=True))
+    read_flags(case, out)
+    case.write(m.STATUS, out)
+
+    # timing of out_saturated: reads that decode around cycle 10 of the beat that finishes a clipped bin
+    clip = {9: (40000, 0)}
+    line = final_line(case, 9)
+    for rel in range(8, 13):
+        case.segment(whole_lines(case, clip), timed=Timed(line + rel, m.STATUS, trial=TRIAL_OUT, line=line))
+        case.write(m.STATUS, out)
+    for rel, expected in ((8, out), (9, out), (10, 0)):
+        case.segment(whole_lines(case, clip), timed=Timed(line + rel, m.STATUS, data=out, write=True))
+        read_flags(case, expected)
+        case.write(m.STATUS, out)
+    case.op(OP_SATURATION_FIGURES)
+
+    # The last bin of a run clips on lane 0 (bin 0 leaves in the last beat), then the engine idles.
+    # A cleared flag must stay clear, and the next clip must set it again.
+    case.write(m.STATUS, m.STICKY_FLAGS)
+    for _ in range(2):
+        case.segment(whole_lines(case, {0: (0, -40000)}))
+        case.idle(200)
+        read_flags(case, out)
+        case.write(m.STATUS, out)
+        read_flags(case, 0)
+        case.idle(100)
+        read_flags(case, 0)
+
+    # the same for the last update of a run, which clips bank 5
+    case.segment(preload_lines(case, {5: (ACC_HIGH, 0)}))
+    for _ in range(2):
+        case.segment(kick_lines(case, {5: (1, 0)}))
+        case.idle(200)
+        read_flags(case, acc)
+        case.write(m.STATUS, acc)
+        read_flags(case, 0)
+        case.idle(100)
+        read_flags(case, 0)
+
+    # both at once, cleared by one write
+    case.segment(kick_lines(case, {5: (1, 0)}) + whole_lines(case))
+    case.idle(200)
+    read_flags(case, acc | out)
+    case.write(m.STATUS, acc | out)
+    read_flags(case, 0)
+
+    # a write of 0, and of every bit but the flags, changes nothing
+    case.segment(preload_lines(case, {5: (ACC_HIGH, 0)}) + kick_lines(case, {5: (1, 0)}) + whole_lines(case))
+    read_flags(case, acc | out)
+    case.write(m.STATUS, 0)
+    read_flags(case, acc | out)
+    case.write(m.STATUS, 0xFFFFFFFF & ~m.STICKY_FLAGS)
+    read_flags(case, acc | out)
+
+    # all six flags set; a write of one flag's bit clears that flag alone
+    case.read(m.TABLE0 + 5)
+    case.disable()
+    case.write(m.FOLD, 99)
+    case.write(m.CTRL, 1)
+    case.segment(whole_lines(case))
+    case.model.sweep_done()
+    case.op(OP_WAIT_READY, case.model.status())
+    case.segment(whole_lines(case)[:20] + whole_lines(case))
+    assert case.model.flags == m.STICKY_FLAGS
+    read_flags(case, acc | out)
+    case.write(m.STATUS, acc)
+    read_flags(case, out)
+    case.write(m.STATUS, m.ERROR_FLAGS)
+    read_flags(case, out)
+    case.write(m.STATUS, out)
+    read_flags(case, 0)
+
+    # enable, disable and the sweep leave the flags, a core reset clears them
+    case.segment(preload_lines(case, {5: (ACC_HIGH, 0)}) + kick_lines(case, {5: (1, 0)}) + whole_lines(case))
+    read_flags(case, acc | out)
+    case.disable()
+    read_flags(case, acc | out)
+    case.write(m.CTRL, 1)
+    case.write(m.CTRL, 0)
+    read_flags(case, acc | out)
+    case.enable()
+    case.write(m.CTRL, 1)
+    read_flags(case, acc | out)
+    case.core_reset()
+    case.read_all()
+
+    # a core reset while every beat clips; no clip of the beats in flight sets a flag after it
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    read_flags(case, 0)
+    case.segment(preload_lines(case, limits))
+    case.segment(flood_lines, events=[(40, lambda i: case.core_reset(rel=i))])
+    case.idle(50)
+    read_flags(case, 0)
+    case.read_all()
+
+    # the same while every bin that leaves clips its output
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    case.segment(preload_lines(case, limits))
+    case.segment(whole_lines(case), events=[(final_line(case, 64) + 4, lambda i: case.core_reset(rel=i))])
+    case.idle(50)
+    read_flags(case, 0)
+    case.read_all()
+
+    # partial sums of a frame cut by a disable are cleared by the next sweep
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    case.segment(preload_lines(case, {5: (ACC_HIGH - 10, 0)}))
+    case.disable()
+    case.enable()
+    case.segment(kick_lines(case, {5: (100, 0)}) + whole_lines(case))
+    read_flags(case, 0)
+
+    # partial sums of a frame cut by the next frame's start clip in that frame
+    case.segment(preload_lines(case, {5: (ACC_HIGH - 10, 0)}) + whole_lines(case, {5: (100, 0)}))
+    read_flags(case, acc | out)
+    case.write(m.STATUS, m.STICKY_FLAGS)
+
+    # a beat that is in the pipeline when a disable acts still clips
+    lines = preload_lines(case, {5: (ACC_HIGH, 0)}) + kick_lines(case, {5: (1, 0)})
+
+    def disable_after_last_beat(i):
+        case.op(OP_WAIT_REL, i)
+        case.disable()
+
+    case.segment(lines, events=[(len(lines), disable_after_last_beat)], deadline=len(lines) + 64)
+    read_flags(case, acc)
+    case.write(m.STATUS, m.STICKY_FLAGS)
+
+
+def saturation_masked(case):
+    """LANES 6: full-scale data on the masked lanes of the last beat, beside an accumulator at its
+    limit and an output at 0x7FFF, changes nothing."""
+    out = m.OUT_SATURATED
+    case.write(m.STATUS, m.STICKY_FLAGS)
+
+    # bin 0 finishes on tap B of bin 1023, so without that flag it piles up over whole frames
+    finals = m.physical_finals(SAT_STEP, SAT_FOLD)
+    finals[1023][1] = 0
+    case.load_tables(saturation_tables(finals))
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    totals = {0: (ACC_HIGH, ACC_LOW)}
+    frames = frames_for(totals, 7)
+    case.segment(whole_lines(case, totals, masked=(2047, -2048), frames=frames) + whole_lines(case, masked=(2047, -2048), frames=2))
+    read_flags(case, 0)
+    case.disable()
+
+    # with the flag back, bin 0 leaves at exactly 0x7FFF and -0x8000 in the last beat
+    word = m.pack_word(FULL_TAP, finals[1023][0], 0, 1)
+    case.write(m.table_address(1023), word)
+    case.enable()
+    case.segment(whole_lines(case, {0: (32767, -32768)}, masked=(2047, -2048)) + whole_lines(case, masked=(2047, -2048)))
+    read_flags(case, 0)
+    case.segment(whole_lines(case, {0: (32768, 0)}, masked=(-2048, 2047)))
+    read_flags(case, out)
+    case.write(m.STATUS, out)
+    case.disable()
+
+
+def case_fold_strict():
+    """out_saturated by the definition on the rounded value, which release 1.2 misses.
+    Outside sign-off, and expected to fail on the release 1.2 RTL."""
+    case = Case("fold_strict", seed=18, strict=True)
+    start(case)
+    case.load_tables(saturation_tables())
+    case.configure(SAT_STEP, SAT_FOLD, 0)
+    case.enable()
+    carried_onto_low_limit(case, 0)
+    case.disable()
+    return case
+
+
 def case_core_reset():
     case = Case("core_reset", seed=19)
     rng = case.rng
@@ -988,6 +1542,7 @@
         case.read(m.STATUS)
         case.read(m.FRAMES)
         case.disable()
+    saturation_masked(case)
     return case
 
 
@@ -1042,6 +1597,7 @@
     "disable": case_disable,
     "frames": case_frames,
     "fold": case_fold,
+    "fold_strict": case_fold_strict,
     "core_reset": case_core_reset,
     "cfg_reset": case_cfg_reset,
     "both_resets": case_both_resets,
diff -ruN a/tb/pohang_frc_bench.svh b/tb/pohang_frc_bench.svh
--- a/tb/pohang_frc_bench.svh	2026-12-23 06:25:17.877810496 +0000
+++ b/tb/pohang_frc_bench.svh	2026-12-23 06:46:31.989356872 +0000
@@ -2,14 +2,15 @@
 
 localparam int LATENCY = 9;
 localparam int SCRIPT_WORDS = 4096;
-localparam int BEAT_WORDS = 16384;
+localparam int BEAT_WORDS = 65536;
 localparam int EXPECT_WORDS = 16384;
-localparam int TABLE_WORDS = 8 * 1024;
+localparam int TABLE_WORDS = 16 * 1024;
 localparam int ACK_TIMEOUT = 120;
 localparam int POLL_LIMIT = 40;
 localparam int MAX_ERRORS = 20;
 localparam int NEVER = 32'h7FFF_FFFF;
 localparam real CFG_PERIOD_NS = 4.0;
+localparam longint CFG_PERIOD_PS = 4000;
 
 // A request served after a core reset: the synchronized reset ends at the
 // third core edge after core_rst_n rises, and the acknowledge then crosses a
@@ -24,6 +25,14 @@
 localparam int RELEASE_TRIAL_RESET = 24;
 localparam int RELEASE_TRIAL_CYCLES = 4;
 
+// A beat's contributions update the banks in cycle 7, and the bins that it
+// finishes leave in cycle 9. A read shows acc_saturated two cycles after the
+// update and out_saturated one cycle after the output.
+localparam int UPDATE_CYCLE = LATENCY - 2;
+localparam int ACC_SATURATED_CYCLES = 2;
+localparam int OUT_SATURATED_CYCLES = 1;
+localparam int TRIAL_SPAN = 64;
+
 localparam logic [11:0] CTRL = 12'h000;
 localparam logic [11:0] STATUS = 12'h001;
 localparam logic [11:0] STEP = 12'h002;
@@ -35,6 +44,8 @@
 localparam logic [11:0] TABLE1 = 12'hA00;
 localparam logic [31:0] TABLE_MASK = 32'h1FFF_1FFF;
 localparam logic [31:0] READY = 32'h1;
+localparam int ACC_SATURATED_BIT = 12;
+localparam int OUT_SATURATED_BIT = 13;
 
 // script operations, as written by model/gen_cases.py
 localparam int OP_END = 0;
@@ -64,6 +75,8 @@
 localparam int OP_HEADER = 24;
 localparam int OP_FRAME_START = 25;
 localparam int OP_FRAME_START_REPORT = 26;
+localparam int OP_TIMED = 27;
+localparam int OP_SATURATION_FIGURES = 28;
 localparam logic [31:0] HEADER_MAGIC = 32'h4652_4331;
 localparam int FLAG_ASYNC = 32'h100;
 localparam logic [31:0] NOW = 32'hFFFF_FFFF;
@@ -105,6 +118,7 @@
 int unsigned seed = 1;
 real core_period_ns = 0.9412;
 real core_half_ns;
+int unsigned core_half_ps;
 real cfg_phase_ns;
 int errors = 0;
 bit verbose = 0;
@@ -187,6 +201,20 @@
 int unsigned last_output [4096];
 int unsigned info_lanes = 0;
 
+// timed access for the next segment, and the cycle in which the last request was decoded
+bit timed_armed = 0;
+int unsigned timed_rel;
+logic [11:0] timed_address;
+bit timed_we;
+int unsigned timed_trial;
+int unsigned timed_line;
+logic [31:0] timed_data;
+logic [31:0] timed_mask;
+bit request_taken = 0;
+int unsigned decode_cycle = 0;
+bit [TRIAL_SPAN-1:0] trial_covered [2] = '{default: '0};
+bit [TRIAL_SPAN-1:0] trial_seen [2] = '{default: '0};
+
 // core reset driver
 bit core_reset_request = 0;
 int unsigned core_reset_at_request;
@@ -429,6 +457,12 @@
   check_core_cycle(cycle);
   cycle = cycle + 1;
 
+  // the first core edge after the cfg edge that took a request; the decode cycle follows edge 3
+  if (request_taken) begin
+    request_taken = 0;
+    decode_cycle = cycle + 2;
+  end
+
   // core reset driver
   if (core_reset_request) begin
     core_reset_request = 0;
@@ -616,6 +650,7 @@
         fail("reg_ack fell while reg_req is high");
     end
   end
+  if (reg_req === 1'b1 && reg_req_previous !== 1'b1) request_taken = 1;
   reg_ack_previous = reg_ack;
   reg_req_previous = reg_req;
   core_low_edges = core_rst_n === 1'b0 ? core_low_edges + 1 : 0;
@@ -748,7 +783,7 @@
 task automatic reg_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
   logic [31:0] data;
   reg_read(address, data);
-  if (address == INFO) info_lanes = data;
+  if (address == INFO) info_lanes = data[3:0];
   if ((data & mask) !== value)
     fail($sformatf("read of %h returned %h, expected %h (mask %h)", address, data, value, mask));
 endtask
@@ -809,6 +844,103 @@
   wait_until_cycle(segment_start + segment_length + LATENCY + 2);
 endtask
 
+// The cycle in which a request raised at the cfg_clk falling edge at raise_ps is
+// decoded: the port takes it at the next rising edge, and the decode cycle lies
+// between the third and fourth core_clk edges after that. Core edge k is at
+// (2k - 1) half periods and starts cycle k.
+function automatic int unsigned predicted_decode(longint raise_ps);
+  longint take_ps;
+  take_ps = raise_ps + CFG_PERIOD_PS / 2;
+  return int'((take_ps + core_half_ps) / (2 * core_half_ps)) + 1 + 2;
+endfunction
+
+task automatic record_trial(int unsigned trial, int unsigned rel, logic [31:0] data);
+  int flag;
+  flag = trial - 1;
+  if (rel >= TRIAL_SPAN) fatal("bench: a timing trial reads too long after its beat");
+  trial_covered[flag][rel] = 1'b1;
+  trial_seen[flag][rel] = data[flag == 0 ? ACC_SATURATED_BIT : OUT_SATURATED_BIT];
+endtask
+
+// A timed access decodes in a given cycle of the segment that follows it. Its
+// request is raised at the first cfg_clk falling edge that leaves time to start
+// the segment, and the segment starts to suit that edge.
+task automatic timed_segment(int unsigned base, int unsigned length, int unsigned expect_base, int unsigned expect_count);
+  int unsigned edges;
+  int unsigned decode;
+  int unsigned start;
+  realtime now_ns;
+  logic [31:0] data;
+  timed_armed = 0;
+  cfg_align();
+
+  // Read $realtime into a variable first, because a simulator may take it as whole nanoseconds inside an integer cast
+  now_ns = $realtime;
+  edges = 0;
+  do begin
+    edges++;
+    decode = predicted_decode(longint'(now_ns * 1000.0) + edges * CFG_PERIOD_PS);
+  end while (decode < cycle + timed_rel + 2);
+  start = decode - timed_rel;
+  fork
+    begin
+      wait_until_cycle(start - 1);
+      if (cycle != start - 1) fatal("bench: a timed segment missed its start");
+      play_segment(base, length, expect_base, expect_count, 1'b0);
+    end
+    begin
+      repeat (edges) @(negedge cfg_clk);
+      host_edge_time = $realtime;
+      raise_request(timed_we, timed_address, timed_data);
+      wait_ack(data);
+      wait_ack_low();
+    end
+  join
+  if (segment_start != start || decode_cycle != decode)
+    fatal($sformatf("bench: a timed access decoded in cycle %0d of a segment that started in cycle %0d, planned %0d and %0d",
+                    decode_cycle, segment_start, decode, start));
+  if (verbose) $display("%0t timed %s %h %h, decoded in cycle %0d of its segment", $realtime, timed_we ? "write" : "read",
+                        timed_address, timed_we ? timed_data : data, timed_rel);
+  if (timed_we) begin
+    if (data !== 32'h0) fail($sformatf("write of %h acknowledged with reg_rdata %h", timed_address, data));
+  end else begin
+    if ((data & timed_mask) !== timed_data)
+      fail($sformatf("read of %h decoded in cycle %0d of its segment returned %h, expected %h (mask %h)",
+                     timed_address, timed_rel, data, timed_data, timed_mask));
+    if (timed_trial != 0) record_trial(timed_trial, timed_rel - timed_line, data);
+  end
+endtask
+
+// The first cycle of its beat in which a read shows each flag, counted from the
+// update and from the output. The trials must reach it from a cycle before it.
+task automatic print_saturation_figures();
+  string names [2];
+  int unsigned origin [2];
+  int unsigned stated [2];
+  names = '{"acc_saturated_cycles", "out_saturated_cycles"};
+  origin = '{UPDATE_CYCLE, LATENCY};
+  stated = '{ACC_SATURATED_CYCLES, OUT_SATURATED_CYCLES};
+  for (int flag = 0; flag < 2; flag++) begin
+    int first;
+    first = -1;
+    for (int rel = 0; rel < TRIAL_SPAN && first < 0; rel++)
+      if (trial_covered[flag][rel] && trial_seen[flag][rel]) first = rel;
+    if (first < 0) begin
+      fail($sformatf("no timed read showed %s", names[flag]));
+      continue;
+    end
+    if (first == 0 || !trial_covered[flag][first - 1])
+      fail($sformatf("bench: no timed read decoded in the cycle before %s first showed", names[flag]));
+    for (int rel = first; rel < TRIAL_SPAN; rel++)
+      if (trial_covered[flag][rel] && !trial_seen[flag][rel])
+        fail($sformatf("%s shown in cycle %0d of its beat, but not in cycle %0d", names[flag], first, rel));
+    $display("FIGURE %s %0d", names[flag], first - int'(origin[flag]));
+    if (first - int'(origin[flag]) != stated[flag])
+      fail($sformatf("%s first shown %0d cycles after its event, specified %0d", names[flag], first - int'(origin[flag]),
+                     stated[flag]));
+  end
+endtask
+
 // enable, then STATUS must show ready
 task automatic enable_engine(logic [31:0] status);
   int unsigned enable_request;
@@ -1328,7 +1460,8 @@
       OP_ENABLE: enable_engine(a);
       OP_WAIT_READY: wait_ready(a);
       OP_SEGMENT: begin
-        play_segment(a, b, c, d, 1'b0);
+        if (timed_armed) timed_segment(a, b, c, d);
+        else play_segment(a, b, c, d, 1'b0);
         if ((code & FLAG_ASYNC) == 0) wait_segment_done();
       end
       OP_JOIN: begin
@@ -1370,6 +1503,17 @@
         frame_start_length = b;
       end
       OP_FRAME_START_REPORT: report_frame_starts();
+      OP_TIMED: begin
+        timed_armed = 1;
+        timed_rel = a;
+        timed_address = b[11:0];
+        timed_we = b[12];
+        timed_trial = b[17:16];
+        timed_line = b[31:20];
+        timed_data = c;
+        timed_mask = d;
+      end
+      OP_SATURATION_FIGURES: print_saturation_figures();
       OP_PARAM: begin
         param[0] = a;
         param[1] = b;
@@ -1386,7 +1530,6 @@
 
 initial begin
   string prefix;
-  int unsigned core_half_ps;
   int unsigned phase_ps;
   realtime limit_ns;
 
@@ -1397,7 +1540,7 @@
   random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
   void'(random32());
 
-  prefix = {"tests/cases/", CASE_PREFIX, test_name};
+  prefix = {CASE_DIR, CASE_PREFIX, test_name};
   if (test_name == "random") prefix = $sformatf("%s_s%0d", prefix, seed);
   $readmemh({prefix, ".script.hex"}, script);
   $readmemh({prefix, ".beats.hex"}, beats);
diff -ruN a/tb/pohang_frc_lanes6_tb.sv b/tb/pohang_frc_lanes6_tb.sv
--- a/tb/pohang_frc_lanes6_tb.sv	2026-12-23 06:25:17.877861820 +0000
+++ b/tb/pohang_frc_lanes6_tb.sv	2026-12-23 06:43:13.212064998 +0000
@@ -3,9 +3,10 @@
 module pohang_frc_lanes6_tb;
 
   localparam int LANES = 6;
+  localparam string CASE_DIR = "build/eco/source/tests/cases/";
   localparam string CASE_PREFIX = "lanes6_";
 
-`include "tb/pohang_frc_bench.svh"
+`include "build/eco/source/tb/pohang_frc_bench.svh"
 
   pohang_frc #(.LANES(6)) dut (
     .core_clk(core_clk),
diff -ruN a/tb/pohang_frc_tb.sv b/tb/pohang_frc_tb.sv
--- a/tb/pohang_frc_tb.sv	2026-12-23 06:25:17.877874096 +0000
+++ b/tb/pohang_frc_tb.sv	2026-12-23 06:43:13.211928213 +0000
@@ -3,9 +3,10 @@
 module pohang_frc_tb;
 
   localparam int LANES = 8;
+  localparam string CASE_DIR = "build/eco/source/tests/cases/";
   localparam string CASE_PREFIX = "";
 
-`include "tb/pohang_frc_bench.svh"
+`include "build/eco/source/tb/pohang_frc_bench.svh"
 
   pohang_frc dut (
     .core_clk(core_clk),
