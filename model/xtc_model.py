# Pescara-XTC reference model

import numpy as np

SAMPLES = 64
SLICES = 4
SLICE_SAMPLES = 16
PAT_LANES = 8
PAT_WORDS = 128
WINDOW_WORDS = 16
TIMEOUT_CYCLES = 256
LATENCY = 8

OKAY = 0
SLVERR = 2

ADDR_ID = 0x000
ADDR_PERIOD = 0x004
ADDR_STATUS = 0x008
ADDR_MON_GAIN = 0x00C
ADDR_PAT_STEP = 0x010
ADDR_COEF_SHIFT = 0x014
ADDR_PASS = 0x018
ADDR_COEF_A = 0x020
ADDR_COEF_B = 0x024
ADDR_PAT_DATA_LO = 0x030
ADDR_PAT_DATA_HI = 0x034
ADDR_PAT_SET = 0x038

ID_RELEASE = 0x02


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return np.clip(value, low, high)


def sat8(value):
    return saturate(value, 8)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def wrap32(value):
    return signed(int(value), 32)


def pack_lanes(lanes, bits=8):
    word = 0
    for i, lane in enumerate(lanes):
        word |= (int(lane) & ((1 << bits) - 1)) << (bits * i)
    return word


def unpack_lanes(word, count, bits=8):
    return np.array([signed(word >> (bits * i), bits) for i in range(count)], dtype=np.int64)


# Volterra term

def kernel_terms(x, a, b, kernels):
    products = [a * b, x * a, x * b][:kernels]
    return [(kp + 64) >> 7 for kp in products]


def volterra(x, a, b, coef, kernels):
    """coef[k][d]; x, a, b are arrays of the same shape, d follows the sample index parity."""
    terms = kernel_terms(x, a, b, kernels)
    parity = np.arange(x.shape[-1]) & 1
    total = np.zeros_like(x)
    for k in range(kernels):
        c = np.where(parity == 0, coef[k][0], coef[k][1])
        total = total + c * terms[k]
    return (total + 64) >> 7


def neighbours(word, prev_last, next_first):
    a = np.concatenate(([prev_last], word[:-1]))
    b = np.concatenate((word[1:], [next_first]))
    return a, b


def cancel_word(word, prev_last, next_first, coef, pattern, kernels):
    """One 64-sample word: sat8(x - v - p). pattern holds the 64 pattern values of the word's phase."""
    a, b = neighbours(word, prev_last, next_first)
    y4 = word - volterra(word, a, b, coef, kernels)
    return sat8(y4 - pattern)


def coef_from_registers(coef_a, coef_b, kernels):
    coef = np.zeros((kernels, 2), dtype=np.int64)
    for k in range(kernels):
        coef[k][0] = signed(coef_a >> (8 * k), 8)
        coef[k][1] = signed(coef_b >> (8 * k), 8)
    return coef


def coef_to_registers(coef, kernels):
    coef_a = pack_lanes([coef[k][0] for k in range(kernels)])
    coef_b = pack_lanes([coef[k][1] for k in range(kernels)])
    return coef_a, coef_b


def coef_bus(coef, kernels):
    """Slice coef_data: c[k][d] at bits [(d*KERNELS+k)*8 +: 8]."""
    value = 0
    for d in range(2):
        for k in range(kernels):
            value |= (int(coef[k][d]) & 0xFF) << ((d * kernels + k) * 8)
    return value


def coef_from_bus(value, kernels):
    coef = np.zeros((kernels, 2), dtype=np.int64)
    for d in range(2):
        for k in range(kernels):
            coef[k][d] = signed(value >> ((d * kernels + k) * 8), 8)
    return coef


# Pattern layout

def pattern_location(sample):
    """Slice, macro and lane of a sample index within the word."""
    return sample // SLICE_SAMPLES, (sample % SLICE_SAMPLES) // PAT_LANES, sample % PAT_LANES


def pattern_row(memory, phase):
    """The 64 pattern values of a phase from memory[slice][macro][addr][lane]."""
    return memory[:, :, phase, :].reshape(SAMPLES)


# Cycle phase of the input stage

def next_phase(prev, valid, frame, period_last):
    """Phase of the word captured now, and whether its frame was misplaced."""
    if valid and frame:
        return 0, prev != period_last
    return (0 if prev >= period_last else prev + 1), False


# Streaming datapath, word by word

class Datapath:
    """Top-level data path at word level, one call per core cycle (T1 capture)."""

    def __init__(self, kernels, period_last=127):
        self.kernels = kernels
        self.period_last = period_last
        self.coef = np.zeros((kernels, 2), dtype=np.int64)
        self.pattern = np.zeros((SLICES, 2, PAT_WORDS, PAT_LANES), dtype=np.int64)
        self.prev_phase = 127
        self.misalign = False
        self.words = []

    def push(self, data, valid, frame):
        """Capture one input word; return the output word whose neighbours are now known."""
        word = np.array(data, dtype=np.int64) if valid else np.zeros(SAMPLES, dtype=np.int64)
        phase, misplaced = next_phase(self.prev_phase, valid, frame, self.period_last)
        self.misalign |= misplaced
        self.prev_phase = phase
        self.words.append((word, valid, phase))
        if len(self.words) < 2:
            return None
        prev_last = self.words[-3][0][-1] if len(self.words) >= 3 else 0
        current, current_valid, current_phase = self.words[-2]
        if not current_valid:
            return np.zeros(SAMPLES, dtype=np.int64), False, current_phase
        out = cancel_word(current, prev_last, word[0], self.coef, pattern_row(self.pattern, current_phase), self.kernels)
        return out, True, current_phase


# Slice pattern port, cycle by cycle

class PatternPort:
    """Pattern port of one slice with both macros. Call edge() once per core clock edge.

    Timing chosen here where the specification leaves it to the design: an operation is
    registered at edge E, a set is written at E+1, an add is pending from E+1 and matches
    reads from edge E+2 on, and a matched read at edge R is written back at R+2.
    """

    def __init__(self, rng=None):
        self.memory = np.zeros((2, PAT_WORDS, PAT_LANES), dtype=np.int64)
        if rng is not None:
            self.memory = rng.integers(-128, 128, size=self.memory.shape)
        self.reset_state()

    def reset_state(self):
        self.in_reset = True
        self.clear_addr = 0
        self.clearing = True
        self.op = None
        self.pending = [None, None]
        self.writeback = [[], []]
        self.done = [0, 0]
        self.drop = [0, 0]
        self.last_seen = None

    def busy(self):
        if self.in_reset or self.clearing:
            return [1, 1]
        return [int(self.pending[m] is not None or len(self.writeback[m]) > 0) for m in range(2)]

    def edge(self, rst, read_addr, pat_last, op):
        """read_addr: phase the macros capture at this edge (S3 register). op: None or
        (kind, macro, addr, lanes) seen on the port before this edge. Returns read data of both macros."""
        self.drop = [0, 0]
        read_data = [self.memory[m, read_addr].copy() for m in range(2)]
        if not rst:
            self.reset_state()
            self.last_seen = pat_last
            return read_data

        writes = [None, None]

        # Clear after reset
        if self.in_reset:
            self.in_reset = False
        elif self.clearing:
            for m in range(2):
                writes[m] = (self.clear_addr, np.zeros(PAT_LANES, dtype=np.int64))
            self.clear_addr += 1
            if self.clear_addr == PAT_WORDS:
                self.clearing = False

        # Write back matured adds
        for m in range(2):
            remaining = []
            for when, addr, lanes in self.writeback[m]:
                if when == 0:
                    writes[m] = (addr, lanes)
                    self.done[m] ^= 1
                else:
                    remaining.append((when - 1, addr, lanes))
            self.writeback[m] = remaining

        # Drop pending adds on a change of P or a timeout, else match the read
        changed = self.last_seen is not None and pat_last != self.last_seen
        self.last_seen = pat_last
        for m in range(2):
            entry = self.pending[m]
            if entry is None:
                continue
            addr, deltas, age = entry
            if changed or age + 1 >= TIMEOUT_CYCLES:
                self.pending[m] = None
                self.drop[1] = 1
                self.done[m] ^= 1
            elif addr == read_addr:
                self.pending[m] = None
                self.writeback[m].append((1, addr, sat8(read_data[m] + deltas)))
            else:
                self.pending[m] = (addr, deltas, age + 1)

        # Act on the registered operation
        if self.op is not None:
            kind, macro, addr, lanes = self.op
            if self.clearing or self.in_reset:
                self.drop[1] = 1
                self.done[macro] ^= 1
            elif kind == 'set':
                writes[macro] = (addr, np.array(lanes, dtype=np.int64))
                self.done[macro] ^= 1
            elif addr > pat_last:
                self.drop[0] = 1
                self.done[macro] ^= 1
            elif self.pending[macro] is not None or self.writeback[macro]:
                self.drop[1] = 1
                self.done[macro] ^= 1
            else:
                self.pending[macro] = (addr, np.array(lanes, dtype=np.int64), 0)
        self.op = op

        # Write the macros after their reads
        for m in range(2):
            if writes[m] is not None:
                addr, lanes = writes[m]
                self.memory[m, addr] = lanes
        return read_data


# Top-level core domain, cycle by cycle

class Slice:
    """One canceller slice: S1 to S5 and its pattern port."""

    def __init__(self, index, kernels, rng=None):
        self.index = index
        self.kernels = kernels
        self.port = PatternPort(rng)
        self.coef = np.zeros((kernels, 2), dtype=np.int64)
        self.s1 = None
        self.s2 = None
        self.s3 = None
        self.s4 = None
        self.out_data = np.zeros(SLICE_SAMPLES, dtype=np.int64)
        self.out_valid = 0
        self.read_data = [np.zeros(PAT_LANES, dtype=np.int64)] * 2

    def edge(self, rst, inputs, coef_bus_value, pat_last, op):
        in_data, guard_lo, guard_hi, in_valid, in_phase = inputs
        read_addr = self.s3[3] if self.s3 is not None else 0

        # S5 from S4 and the read data of the last edge
        if self.s4 is not None and self.s4[1]:
            pattern = np.concatenate(self.read_data)
            self.out_data = sat8(self.s4[0] - pattern)
        else:
            self.out_data = np.zeros(SLICE_SAMPLES, dtype=np.int64)
        self.out_valid = int(self.s4[1]) if (self.s4 is not None and rst) else 0

        # S4 from S3
        if self.s3 is not None:
            x, q, valid, phase = self.s3
            self.s4 = (x - ((q + 64) >> 7), valid and rst)
        self.read_data = self.port.edge(rst, read_addr, pat_last, op)

        # S3 from S2 with the registered coefficients
        if self.s2 is not None:
            x, terms, valid, phase = self.s2
            parity = np.arange(SLICE_SAMPLES) & 1
            q = np.zeros(SLICE_SAMPLES, dtype=np.int64)
            for k in range(self.kernels):
                q = q + np.where(parity == 0, self.coef[k][0], self.coef[k][1]) * terms[k]
            self.s3 = (x, q, valid and rst, phase)
        self.coef = coef_from_bus(coef_bus_value, self.kernels)

        # S2 from S1
        if self.s1 is not None:
            x, lo, hi, valid, phase = self.s1
            a, b = neighbours(x, lo, hi)
            self.s2 = (x, kernel_terms(x, a, b, self.kernels), valid and rst, phase)

        # S1
        self.s1 = (np.array(in_data, dtype=np.int64), guard_lo, guard_hi, in_valid and rst, in_phase)


class Estimator:
    """Estimator at cycle level. Call edge() once per core clock edge."""

    def __init__(self, kernels):
        self.kernels = kernels
        self.half = 0
        self.reset()

    def reset(self):
        self.running = False
        self.half = 0
        self.flags = [0] * 8
        self.done_seen = None
        self.sts_done = 0
        self.sts_error = 0
        self.pat_op = None
        self.coef_write = None
        self.tap_sel = 0
        self.adds = []

    def busy(self):
        return int(self.running or any(self.flags))

    def start(self, op, window, frames, last, gain, step, shift, coef):
        self.running = True
        self.op = op
        self.ws = window
        self.frames = frames
        self.gain = gain
        self.step = step
        self.shift = shift
        self.length = min(WINDOW_WORDS, last + 1 - window)
        self.sums = np.zeros((SAMPLES * self.length), dtype=np.int64)
        self.sweeps = 0
        self.open = False
        self.count = 0
        self.averaged = False
        self.group = 0
        self.capture_left = 0
        self.captured = op == 0
        self.regressors = np.zeros(SAMPLES * self.length, dtype=np.int64)
        self.next_add = 0
        self.adds = []
        self.lms_wait = 8 * self.length
        self.coef_now = coef

    def finish(self, error):
        self.running = False
        self.sts_done = 1
        self.sts_error = int(error)

    def monitor(self, mon_data, mon_phase, mon_valid):
        if not mon_valid or self.averaged or mon_phase & 3:
            return False
        offset = mon_phase - 64 * self.ws
        if offset < 0 or offset >= 64 * self.length:
            return False
        if offset == 0:
            if self.open:
                return True
            self.open = True
            self.count = 0
        if not self.open:
            return False
        self.count += 1
        samples = np.array([signed(mon_data >> (10 * k), 10) for k in range(4)], dtype=np.int64)
        if self.sweeps == 0:
            self.sums[offset:offset + 4] = samples
        else:
            self.sums[offset:offset + 4] = [wrap32(s) for s in self.sums[offset:offset + 4] + samples]
        if offset == 64 * self.length - 4:
            self.open = False
            if self.count != 16 * self.length:
                return True
            self.sweeps += 1
            if self.sweeps == 1 << self.frames:
                self.averaged = True
        return False

    def capture(self, tap_data, tap_group, tap_phase):
        if self.captured:
            return
        g = self.group
        if self.capture_left == 0:
            if tap_group == g and tap_phase == self.ws:
                self.capture_left = self.length
        if self.capture_left > 0:
            if tap_group == g and self.ws <= tap_phase < self.ws + self.length:
                base = (tap_phase - self.ws) * SAMPLES + 8 * g
                self.regressors[base:base + 8] = unpack_lanes(tap_data, 8)
            self.capture_left -= 1
            if self.capture_left == 0:
                self.group += 1
                if self.group == 8:
                    self.captured = True
        self.tap_sel = min(self.group, 7)

    def edge(self, rst, mon, tap, pat_done, start):
        self.sts_done = 0
        self.sts_error = 0
        self.pat_op = None
        self.coef_write = None
        if not rst:
            self.reset()
            self.done_seen = pat_done
            return
        if self.done_seen is None:
            self.done_seen = pat_done

        # Clear flags on completion toggles
        for bit in range(8):
            if (pat_done >> bit & 1) != (self.done_seen >> bit & 1):
                self.flags[bit] = 0
        self.done_seen = pat_done

        if start is not None and not self.running:
            self.start(*start)
            return
        if not self.running:
            return

        # Average and capture
        if self.monitor(*mon):
            self.finish(True)
            return
        if self.op == 1:
            self.capture(*tap)
        if not (self.averaged and self.captured):
            return

        # Pattern walk
        if self.op == 0:
            if self.next_add < 8 * self.length:
                j = self.next_add
                bit = 2 * ((j >> 1) & 3) + (j & 1)
                if not self.flags[bit]:
                    deltas = pattern_deltas(self.sums[8 * j:8 * j + 8], self.frames, self.step)
                    self.pat_op = ((j >> 1) & 3, j & 1, self.ws + (j >> 3), deltas)
                    self.adds.append(self.pat_op)
                    self.flags[bit] = 1
                    self.next_add += 1
            elif not any(self.flags):
                self.finish(False)
            return

        # Coefficient walk
        self.lms_wait -= 1
        if self.lms_wait <= 0:
            new = lms_update(self.sums, self.regressors, self.coef_now, self.frames, self.gain, self.shift, self.kernels)
            self.coef_write = new
            self.half ^= 1
            self.finish(False)


# Estimator arithmetic

def average(sums, frames):
    sums = np.asarray(sums, dtype=np.int64)
    if frames == 0:
        return sums.copy()
    return (sums + (1 << (frames - 1))) >> frames


def pattern_deltas(sums, frames, step):
    return sat8((average(sums, frames) * step + 128) >> 8)


def pattern_pass_adds(sums, frames, step, window, length):
    """Every add of a pattern pass in issue order: (slice, macro, addr, 8 deltas)."""
    adds = []
    for j in range(8 * length):
        deltas = pattern_deltas(sums[8 * j:8 * j + 8], frames, step)
        adds.append(((j >> 1) & 3, j & 1, window + (j >> 3), deltas))
    return adds


def lms_gradient(sums, regressors, frames, gain, kernels):
    avg = average(sums, frames)
    x = np.asarray(regressors, dtype=np.int64)
    count = len(x)
    grad = np.zeros((kernels, 2), dtype=np.int64)
    for o in range(1, count - 1):
        resid = int(avg[o]) - ((gain * int(x[o]) + 8) >> 4)
        terms = kernel_terms(int(x[o]), int(x[o - 1]), int(x[o + 1]), kernels)
        for k in range(kernels):
            grad[k][o & 1] += resid * terms[k]
    return grad


def lms_update(sums, regressors, coef, frames, gain, shift, kernels):
    grad = lms_gradient(sums, regressors, frames, gain, kernels)
    if shift == 0:
        delta = grad
    else:
        delta = (grad + (1 << (shift - 1))) >> shift
    return sat8(np.asarray(coef, dtype=np.int64) + delta)


def window_length(window, period_last):
    return min(WINDOW_WORDS, period_last + 1 - window)


def sweep_offsets(length):
    """Monitor offsets of one complete sweep, one cycle each."""
    return list(range(0, 64 * length, 4))


# Register file, core side

class RegisterFile:
    """Register map with its refusal rules. Status inputs come from the caller."""

    def __init__(self, kernels):
        self.kernels = kernels
        self.reset()

    def reset(self):
        self.period = 0x7F
        self.mon_gain = 0x40
        self.pat_step = 0x40
        self.coef_shift = 0x10
        self.pass_reg = 0
        self.coef_a = 0
        self.coef_b = 0
        self.pat_lo = 0
        self.pat_hi = 0
        self.pass_busy = 0
        self.estimator_busy = 0
        self.sticky = 0
        self.pat_busy = 0
        self.start = None
        self.set_op = None

    def coef_mask(self):
        return (1 << (8 * self.kernels)) - 1

    @staticmethod
    def merge(old, data, strb, mask):
        value = old
        for i in range(4):
            if strb >> i & 1:
                byte = 0xFF << (8 * i)
                value = (value & ~byte) | (data & byte)
        return value & mask

    def read(self, addr):
        if addr & 3:
            return 0, SLVERR
        if addr == ADDR_ID:
            return 0x58540000 | (ID_RELEASE << 8) | self.kernels, OKAY
        if addr == ADDR_PERIOD:
            return self.period, OKAY
        if addr == ADDR_STATUS:
            status = self.pass_busy | (self.estimator_busy << 1) | (self.pat_busy << 8) | (self.sticky << 16)
            return status, OKAY
        if addr == ADDR_MON_GAIN:
            return self.mon_gain, OKAY
        if addr == ADDR_PAT_STEP:
            return self.pat_step, OKAY
        if addr == ADDR_COEF_SHIFT:
            return self.coef_shift, OKAY
        if addr == ADDR_PASS:
            return self.pass_reg, OKAY
        if addr == ADDR_COEF_A:
            return self.coef_a, OKAY
        if addr == ADDR_COEF_B:
            return self.coef_b, OKAY
        if addr == ADDR_PAT_DATA_LO:
            return self.pat_lo, OKAY
        if addr == ADDR_PAT_DATA_HI:
            return self.pat_hi, OKAY
        if addr == ADDR_PAT_SET:
            return 0, OKAY
        return 0, SLVERR

    def write(self, addr, data, strb=0xF):
        if addr & 3:
            return SLVERR
        if addr == ADDR_ID:
            return OKAY
        if addr == ADDR_PERIOD:
            self.period = self.merge(self.period, data, strb, 0x7F)
            return OKAY
        if addr == ADDR_STATUS:
            clear = self.merge(0, data, strb, 0x1F << 16) >> 16
            self.sticky &= ~clear
            return OKAY
        if addr == ADDR_MON_GAIN:
            self.mon_gain = self.merge(self.mon_gain, data, strb, 0xFF)
            return OKAY
        if addr == ADDR_PAT_STEP:
            self.pat_step = self.merge(self.pat_step, data, strb, 0xFF)
            return OKAY
        if addr == ADDR_COEF_SHIFT:
            self.coef_shift = self.merge(self.coef_shift, data, strb, 0x1F)
            return OKAY
        if addr == ADDR_PASS:
            window = data & 0x7F
            if self.pass_busy or self.pat_busy or window > self.period:
                return SLVERR
            self.pass_reg = data & 0x10F7F
            self.pass_busy = 1
            self.start = (data >> 16 & 1, window, data >> 8 & 0xF)
            return OKAY
        if addr in (ADDR_COEF_A, ADDR_COEF_B):
            if self.pass_busy and (self.pass_reg >> 16 & 1):
                return SLVERR
            if addr == ADDR_COEF_A:
                self.coef_a = self.merge(self.coef_a, data, strb, self.coef_mask())
            else:
                self.coef_b = self.merge(self.coef_b, data, strb, self.coef_mask())
            return OKAY
        if addr == ADDR_PAT_DATA_LO:
            self.pat_lo = self.merge(self.pat_lo, data, strb, 0xFFFFFFFF)
            return OKAY
        if addr == ADDR_PAT_DATA_HI:
            self.pat_hi = self.merge(self.pat_hi, data, strb, 0xFFFFFFFF)
            return OKAY
        if addr == ADDR_PAT_SET:
            if self.pass_busy or self.pat_busy:
                return SLVERR
            lanes = unpack_lanes(self.pat_lo | (self.pat_hi << 32), 8)
            self.set_op = (data >> 8 & 3, data >> 10 & 1, data & 0x7F, lanes)
            return OKAY
        return SLVERR

    def load_coef(self, coef):
        self.coef_a, self.coef_b = coef_to_registers(coef, self.kernels)

    def coef(self):
        return coef_from_registers(self.coef_a, self.coef_b, self.kernels)


class Top:
    """Core domain of xtc_top at cycle level, with the register file reached directly.

    The bus stops are one register each here. Their depth in the design is not specified,
    so only the data path timing (8 cycles) and the order of events are meant to match.
    """

    def __init__(self, kernels, rng=None):
        self.kernels = kernels
        self.regs = RegisterFile(kernels)
        self.slices = [Slice(s, kernels, rng) for s in range(SLICES)]
        self.estimator = Estimator(kernels)
        self.t1 = (np.zeros(SAMPLES, dtype=np.int64), 0, 127)
        self.t2 = (np.zeros(SAMPLES, dtype=np.int64), 0, 0)
        self.prev_last = 0
        self.t3 = (np.zeros(SAMPLES, dtype=np.int64), 0)
        self.coef_stop = 0
        self.pat_stop = None
        self.start_stop = None
        self.tap = (0, 0, 0)
        self.reset_hold = 6
        self.cycle = 0

    def pat_busy(self):
        busy = 0
        for s, sl in enumerate(self.slices):
            b = sl.port.busy()
            busy |= (b[0] | (b[1] << 1)) << (2 * s)
        return busy

    def pat_done(self):
        done = 0
        for s, sl in enumerate(self.slices):
            done |= (sl.port.done[0] | (sl.port.done[1] << 1)) << (2 * s)
        return done

    def step(self, dsp_data, dsp_valid, dsp_frame, mon=(0, 0, 0), rst=1):
        """One core clock edge. Returns (dac_data, dac_valid) as seen after the edge."""
        regs = self.regs

        # Stretch the core reset: a sampling register, then four more edges
        if not rst:
            self.reset_hold = 6
        rst = int(self.reset_hold == 0)
        if self.reset_hold > 0:
            self.reset_hold -= 1

        # Output stage
        words = [sl.out_data for sl in self.slices]
        self.t3 = (np.concatenate(words), int(self.slices[0].out_valid))

        # Slices from T2, with the right guard from T1
        t2_word, t2_valid, t2_phase = self.t2
        t1_word = self.t1[0]
        op_for = [None] * SLICES
        if self.pat_stop is not None:
            s, kind, macro, addr, lanes = self.pat_stop
            op_for[s] = (kind, macro, addr, lanes)
        for s, sl in enumerate(self.slices):
            data = t2_word[16 * s:16 * s + 16]
            lo = self.prev_last if s == 0 else int(t2_word[16 * s - 1])
            hi = int(t1_word[0]) if s == 3 else int(t2_word[16 * s + 16])
            sl.edge(rst, (data, lo, hi, t2_valid, t2_phase), self.coef_stop, regs.period, op_for[s])

        # Estimator
        start = self.start_stop
        self.estimator.edge(rst, mon, self.tap, self.pat_done(), start)
        self.start_stop = None
        self.tap = (pack_lanes(t2_word[8 * self.estimator.tap_sel:8 * self.estimator.tap_sel + 8]),
                    self.estimator.tap_sel, t2_phase)

        # Pattern bus stop: estimator adds while a pass is busy, else register sets
        self.pat_stop = None
        if self.estimator.pat_op is not None:
            s, macro, addr, deltas = self.estimator.pat_op
            self.pat_stop = (s, 'add', macro, addr, deltas)
        elif regs.set_op is not None:
            s, macro, addr, lanes = regs.set_op
            self.pat_stop = (s, 'set', macro, addr, lanes)
        regs.set_op = None

        # Register file status
        if self.estimator.coef_write is not None:
            regs.load_coef(self.estimator.coef_write)
        if self.estimator.sts_done:
            regs.pass_busy = 0
            regs.sticky |= 0x10
        if self.estimator.sts_error:
            regs.sticky |= 0x8
        for sl in self.slices:
            if sl.port.drop[0]:
                regs.sticky |= 0x2
            if sl.port.drop[1]:
                regs.sticky |= 0x4
        regs.pat_busy = self.pat_busy()
        regs.estimator_busy = self.estimator.busy()
        if regs.start is not None:
            op, window, frames = regs.start
            self.start_stop = (op, window, frames, regs.period, regs.mon_gain, regs.pat_step,
                               regs.coef_shift, regs.coef())
            regs.start = None
        self.coef_stop = coef_bus(regs.coef(), self.kernels)

        # Input stage
        self.prev_last = int(t2_word[-1])
        self.t2 = self.t1
        prev_phase = self.t1[2]
        if rst:
            phase, misplaced = next_phase(prev_phase, dsp_valid, dsp_frame, regs.period)
        else:
            phase, misplaced = 127, False
        if misplaced:
            regs.sticky |= 0x1
        word = np.array(dsp_data, dtype=np.int64) if dsp_valid else np.zeros(SAMPLES, dtype=np.int64)
        self.t1 = (word, int(dsp_valid and rst), phase)
        if not rst:
            regs.reset()
        self.cycle += 1
        return self.t3
