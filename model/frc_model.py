"""Bit-exact reference model of the Pohang-FRC engine at the port and register level."""

FRAME_BINS = 1024
TABLE_WORDS = 512
BANKS = 8
BANK_WORDS = 64
LATENCY = 9
REVISION = 2

# cycles from a beat at the input pins until a read shows its saturation flag
ACC_SATURATED_CYCLES = 9
OUT_SATURATED_CYCLES = 10

# register map
CTRL = 0x000
STATUS = 0x001
STEP = 0x002
FOLD = 0x003
SHIFT = 0x004
INFO = 0x005
FRAMES = 0x006
TABLE0 = 0x800
TABLE1 = 0xA00

# status bits
READY = 1 << 0
EMPTY = 1 << 1
ACCESS_ERROR = 1 << 8
RANGE_ERROR = 1 << 9
FRAME_ERROR = 1 << 10
DROP_ERROR = 1 << 11
ACC_SATURATED = 1 << 12
OUT_SATURATED = 1 << 13
ERROR_FLAGS = ACCESS_ERROR | RANGE_ERROR | FRAME_ERROR | DROP_ERROR
SATURATION_FLAGS = ACC_SATURATED | OUT_SATURATED
STICKY_FLAGS = ERROR_FLAGS | SATURATION_FLAGS

STEP_RESET = 0x8000
FOLD_RESET = 64
SHIFT_RESET = 0
STEP_MIN = 0x8000
STEP_MAX = 0xCCCD
FOLD_MIN = 16
FOLD_MAX = 64
SHIFT_MAX = 7

TABLE_MASK = 0x1FFF1FFF


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def clipped(value, bits):
    return saturate(value, bits) != value


def product(sample, tap):
    """12-bit signed sample times unsigned Q1.11 tap, truncated to 4 fractional bits."""
    return (sample * tap) >> 7


def output_unclipped(acc, shift):
    if shift:
        acc += 1 << (shift - 1)
    return acc >> shift


def output_value(acc, shift):
    return saturate(output_unclipped(acc, shift), 16)


def output_clipped(acc, shift):
    """Whether out_saturated counts this output: its value after the shift and rounding lies outside 16 bits."""
    return clipped(output_unclipped(acc, shift), 16)


def frame_beats(lanes):
    return -(-FRAME_BINS // lanes)


def table_address(k):
    """Register address of the table word that holds the taps of bin k."""
    r = k // 8
    return (TABLE1 if r % 2 else TABLE0) + 8 * (r // 2) + k % 8


def position(k, step):
    return (k * step) >> 16


def unpack_word(word):
    return (word & 0xFFF, (word >> 12) & 1, (word >> 16) & 0xFFF, (word >> 28) & 1)


def pack_word(tap_a, final_a, tap_b, final_b):
    return (tap_a & 0xFFF) | (final_a << 12) | ((tap_b & 0xFFF) << 16) | (final_b << 28)


class Output:
    __slots__ = ("lane", "index", "re", "im")

    def __init__(self, lane, index, re, im):
        self.lane = lane
        self.index = index
        self.re = re
        self.im = im

    def __repr__(self):
        return f"Output(lane={self.lane}, index={self.index}, re={self.re}, im={self.im})"


class FrcModel:
    """Engine state as seen from the ports: registers, tap tables, accumulators, frame tracker.

    Register accesses are taken one at a time, in the order the host makes them. The
    caller says whether the pipeline is draining at that moment (busy), because that
    depends on the timing of the traffic and not on the model's state.

    Time counts the calls of cycle(), one per core cycle of traffic. A saturation flag
    becomes visible some cycles after its beat, so an access may give the cycle of its
    decode (at), and an access without one sees every flag of the traffic so far.
    """

    def __init__(self, lanes=8):
        assert 4 <= lanes <= 8
        self.lanes = lanes
        self.beats_per_frame = frame_beats(lanes)
        self.tables = [[0] * TABLE_WORDS for _ in range(2)]
        self.acc_re = [0] * (BANKS * BANK_WORDS)
        self.acc_im = [0] * (BANKS * BANK_WORDS)
        self.time = 0
        self.core_reset()

    # resets

    def core_reset(self):
        self.enable = 0
        self.ready = 0
        self.sweeping = False
        self.flags = 0
        self.frames = 0
        self.step = STEP_RESET
        self.fold = FOLD_RESET
        self.shift = SHIFT_RESET
        self.frame_open = False
        self.beat = 0
        self.accepted = False
        self.clips = 0
        self.pending = []

    # saturation flags

    def settle(self, at=None):
        """Move the flags that are visible by cycle at (all of them without at) into the flags."""
        kept = []
        for visible, bits in self.pending:
            if at is None or visible <= at:
                self.flags |= bits
            else:
                kept.append((visible, bits))
        self.pending = kept

    def flags_at(self, at):
        flags = self.flags
        for visible, bits in self.pending:
            if visible <= at:
                flags |= bits
        return flags

    def setting_at(self, at):
        """Flags whose set term is high in cycle at, so that they are visible from at + 1."""
        bits = 0
        for visible, flag in self.pending:
            if visible == at + 1:
                bits |= flag
        return bits

    # register port

    def refused(self, busy):
        return self.enable or busy

    def reg_write(self, address, data, busy=False, at=None):
        data &= 0xFFFFFFFF
        if address == CTRL:
            enable = data & 1
            if enable and not self.enable:
                self.sweeping = True
                self.ready = 0
            if not enable:
                self.sweeping = False
                self.ready = 0
                self.frame_open = False
            self.enable = enable
        elif address == STATUS:
            self.settle(at)
            clear = data & STICKY_FLAGS
            if at is not None:
                clear &= ~self.setting_at(at)
            self.flags &= ~clear
        elif address in (STEP, FOLD, SHIFT):
            if self.refused(busy):
                self.flags |= ACCESS_ERROR
                return
            low, high = {STEP: (STEP_MIN, STEP_MAX), FOLD: (FOLD_MIN, FOLD_MAX),
                         SHIFT: (0, SHIFT_MAX)}[address]
            if not low <= data <= high:
                self.flags |= RANGE_ERROR
                return
            if address == STEP:
                self.step = data
            elif address == FOLD:
                self.fold = data
            else:
                self.shift = data
        elif TABLE0 <= address < TABLE1 + TABLE_WORDS:
            if self.refused(busy):
                self.flags |= ACCESS_ERROR
                return
            table = (address - TABLE0) // TABLE_WORDS
            self.tables[table][(address - TABLE0) % TABLE_WORDS] = data & TABLE_MASK

    def reg_read(self, address, busy=False, at=None):
        if address == CTRL:
            return self.enable
        if address == STATUS:
            self.settle(at)
            return self.status(busy)
        if address == STEP:
            return self.step
        if address == FOLD:
            return self.fold
        if address == SHIFT:
            return self.shift
        if address == INFO:
            return (REVISION << 4) | self.lanes
        if address == FRAMES:
            return self.frames
        if TABLE0 <= address < TABLE1 + TABLE_WORDS:
            if self.refused(busy):
                self.flags |= ACCESS_ERROR
                return 0
            table = (address - TABLE0) // TABLE_WORDS
            return self.tables[table][(address - TABLE0) % TABLE_WORDS]
        return 0

    def status(self, busy=False):
        return (READY if self.ready else 0) | (0 if busy else EMPTY) | self.flags

    def sweep_done(self):
        """The clear sweep that the last enable started has ended."""
        assert self.enable and self.sweeping
        for i in range(len(self.acc_re)):
            self.acc_re[i] = 0
            self.acc_im[i] = 0
        self.sweeping = False
        self.ready = 1

    # data path

    def cycle(self, valid, sof, re, im):
        """One core cycle at the input pins. Returns the bins that this beat finishes."""
        now = self.time
        self.time += 1
        self.accepted = False
        self.clips = 0
        outputs = self.beat_cycle(valid, sof, re, im)
        if self.clips & ACC_SATURATED:
            self.pending.append((now + ACC_SATURATED_CYCLES, ACC_SATURATED))
        if self.clips & OUT_SATURATED:
            self.pending.append((now + OUT_SATURATED_CYCLES, OUT_SATURATED))
        return outputs

    def beat_cycle(self, valid, sof, re, im):
        if not valid:
            return []
        if sof:
            if not self.enable:
                return []
            if not self.ready:
                self.flags |= DROP_ERROR
                return []
            if self.frame_open:
                self.flags |= FRAME_ERROR
            self.frame_open = True
            self.beat = 0
            self.frames = (self.frames + 1) & 0xFFFFFFFF
        if not self.frame_open:
            return []
        self.accepted = True
        outputs = self.process_beat(self.beat, re, im)
        self.beat += 1
        if self.beat == self.beats_per_frame:
            self.frame_open = False
        return outputs

    def process_beat(self, beat, re, im):
        m = self.fold * 8
        sums = {}
        for lane in range(self.lanes):
            k = beat * self.lanes + lane
            if k >= FRAME_BINS:
                continue
            address = table_address(k) - TABLE0
            tap_a, final_a, tap_b, final_b = unpack_word(self.tables[address // TABLE_WORDS][address % TABLE_WORDS])
            p = position(k, self.step)
            for offset, tap, final in ((0, tap_a, final_a), (1, tap_b, final_b)):
                entry = sums.setdefault(p + offset, [0, 0, 0, 0])
                entry[0] += product(re[lane], tap)
                entry[1] += product(im[lane], tap)
                entry[2] |= final
                entry[3] += 1

        outputs = []
        lanes_used = set()
        for p in sorted(sums):
            sum_re, sum_im, final, count = sums[p]
            assert count <= 4
            assert -(1 << 18) <= sum_re < (1 << 18) and -(1 << 18) <= sum_im < (1 << 18)
            index = p % m
            sum_re += self.acc_re[index]
            sum_im += self.acc_im[index]
            if clipped(sum_re, 24) or clipped(sum_im, 24):
                self.clips |= ACC_SATURATED
            acc_re = saturate(sum_re, 24)
            acc_im = saturate(sum_im, 24)
            if final:
                lane = index % BANKS
                assert lane not in lanes_used
                lanes_used.add(lane)
                if output_clipped(acc_re, self.shift) or output_clipped(acc_im, self.shift):
                    self.clips |= OUT_SATURATED
                outputs.append(Output(lane, index, output_value(acc_re, self.shift), output_value(acc_im, self.shift)))
                acc_re = 0
                acc_im = 0
            self.acc_re[index] = acc_re
            self.acc_im[index] = acc_im
        assert len(sums) <= BANKS
        return outputs


def physical_finals(step, fold):
    """For each bin of a frame, which of its two taps is the last to land on its output bin."""
    m = fold * 8
    last = {}
    for k in range(FRAME_BINS):
        p = position(k, step)
        for offset in (0, 1):
            last[(p + offset) % m] = (k, offset)
    finals = [[0, 0] for _ in range(FRAME_BINS)]
    for k, offset in last.values():
        finals[k][offset] = 1
    return finals


def build_table(taps_a, taps_b, finals):
    """Two 512-word tables from per-bin taps and final flags."""
    tables = [[0] * TABLE_WORDS for _ in range(2)]
    for k in range(FRAME_BINS):
        address = table_address(k) - TABLE0
        tables[address // TABLE_WORDS][address % TABLE_WORDS] = pack_word(taps_a[k], finals[k][0], taps_b[k], finals[k][1])
    return tables
