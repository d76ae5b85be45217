import math
from collections import deque

import numpy as np

# SIZES
ELEMENTS = 24
PAIRS = 6
TAPS = 256
RING = 256
OUTPUTS = 16                 # combined outputs per block, T/2
SYMBOLS = 8                  # symbols per block
HISTORY = 136
FF_TAPS = 16
FB_TAPS = 32
BEATS = 12                   # beats per sample instant
ERROR_BANKS = 3
ERROR_SLOTS = 32

# REGISTERS
ADDR_ID = 0x00
ADDR_CTRL = 0x01
ADDR_MASK = 0x02
ADDR_GAIN0 = 0x03
ADDR_GAIN1 = 0x04
ADDR_STATUS = 0x05
ADDR_BLOCKS = 0x06
ADDR_PLL_FREQ = 0x07
ADDR_CONFIG = 0x08

ID_VALUE = 0x50504331
CTRL_RESET = 0x200
MASK_RESET = 0xFFFFFF
GAIN0_RESET = 12 | (8 << 8) | (9 << 16) | (8 << 24)
GAIN1_RESET = 7 | (11 << 8) | (2 << 16) | (7 << 24)

STATUS_ACQUIRED = 1 << 0
STATUS_OVERFLOW = 1 << 1
STATUS_FRAMING = 1 << 2
STATUS_RING_FULL = 1 << 3

MODE_IDLE = 0
MODE_ACQUIRE = 1
MODE_TRACK = 2

CTRL_BITS = 0x3F3
GAIN0_BITS = 0x1F1F1F3F
GAIN1_BITS = 0x1F1F1F1F

ONE = 16384                  # 1.0 in Q2.14


class UnknownDependency(Exception):
    pass


class StimulusShort(Exception):
    pass


# ARITHMETIC

def rnd(x, shift):
    if shift == 0:
        return x
    return (x + (1 << (shift - 1))) >> shift


def sat16(x):
    if isinstance(x, np.ndarray):
        return np.clip(x, -32768, 32767)
    return max(-32768, min(32767, x))


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def wrap32(value):
    return value & 0xFFFFFFFF


def pack_word(i, q):
    return ((q & 0xFFFF) << 16) | (i & 0xFFFF)


def unpack_word(word):
    return signed16(word), signed16(word >> 16)


def decision_value(code):
    if code is None:
        return (0, 0)
    return (-ONE if code & 1 else ONE, -ONE if code & 2 else ONE)


COS = [round(ONE * math.cos(2 * math.pi * n / 256)) for n in range(256)]
SIN = [round(ONE * math.sin(2 * math.pi * n / 256)) for n in range(256)]


def rotation(phase):
    index = (phase >> 24) & 0xFF
    return (COS[index], SIN[index])


# PROBE

class Prbs15:
    def __init__(self):
        self.state = 0x7FFF

    def bit(self):
        b = ((self.state >> 14) ^ (self.state >> 13)) & 1
        self.state = ((self.state << 1) | b) & 0x7FFF
        return b

    def symbol(self):
        sign_i = self.bit()
        sign_q = self.bit()
        return sign_i | (sign_q << 1)


def probe_symbols(count):
    generator = Prbs15()
    return [generator.symbol() for _ in range(count)]


# LANE MAP

def lane_elements(lanes):
    """Elements of every lane, slot by slot, as [pair][lane] lists."""
    slots = ELEMENTS // lanes
    per_pair = lanes // PAIRS
    layout = []
    for pair in range(PAIRS):
        pair_lanes = []
        for lane in range(per_pair):
            elements = []
            for slot in range(slots):
                if per_pair == 2:
                    m, half = slot, lane
                else:
                    m, half = slot % 2, slot // 2
                elements.append(4 * pair + 2 * m + half)
            pair_lanes.append(elements)
        layout.append(pair_lanes)
    return layout


def error_address(element, slot):
    return element // 8, (element % 8) * ERROR_SLOTS + slot


# EQUALIZER

class Dfe:
    def __init__(self):
        self.init()

    def init(self):
        self.ff = [(0, 0)] * FF_TAPS
        self.ff[9] = (ONE, 0)
        self.fb = [(0, 0)] * (FB_TAPS + 1)       # fb[1..32]
        self.outputs = [(0, 0)] * FF_TAPS        # Y[0] newest
        self.decisions = [None] * (FB_TAPS + 1)  # D[1] newest
        self.phase = 0
        self.freq = 0
        self.tainted = False

    def push(self, output, tainted):
        self.outputs = [output] + self.outputs[:-1]
        self.tainted |= tainted

    def symbol(self, mu_ff, mu_fb, kp_shift, ki_shift, reference=None):
        acc_i = acc_q = 0
        for tap, y in zip(self.ff, self.outputs):
            p = cmul(tap, y)
            acc_i += p[0]
            acc_q += p[1]
        v = (sat16(rnd(acc_i, 14)), sat16(rnd(acc_q, 14)))

        r = rotation(self.phase)
        derotated = cmul_conj(v, r)
        fb_i = fb_q = 0
        for j in range(1, FB_TAPS + 1):
            p = cmul(self.fb[j], decision_value(self.decisions[j]))
            fb_i += p[0]
            fb_q += p[1]
        z = (sat16(rnd(derotated[0] - fb_i, 14)), sat16(rnd(derotated[1] - fb_q, 14)))

        code = (0 if z[0] >= 0 else 1) | (0 if z[1] >= 0 else 2)
        if reference is not None:
            code = reference
        d = decision_value(code)
        e = (sat16(d[0] - z[0]), sat16(d[1] - z[1]))

        # phase detector and loop filter
        pd = (z[1] if d[0] > 0 else -z[1]) - (z[0] if d[1] > 0 else -z[0])
        self.freq = wrap32(self.freq + ((pd * 4096) >> ki_shift))
        self.phase = wrap32(self.phase + self.freq + ((pd * 4096) >> kp_shift))

        # LMS
        p = cmul(e, r)
        er = (sat16(rnd(p[0], 14)), sat16(rnd(p[1], 14)))
        for j in range(FF_TAPS):
            p = cmul_conj(er, self.outputs[j])
            tap = self.ff[j]
            self.ff[j] = (sat16(tap[0] + rnd(p[0], 14 + mu_ff)),
                          sat16(tap[1] + rnd(p[1], 14 + mu_ff)))
        for j in range(1, FB_TAPS + 1):
            p = cmul_conj(e, decision_value(self.decisions[j]))
            tap = self.fb[j]
            self.fb[j] = (sat16(tap[0] - rnd(p[0], 14 + mu_fb)),
                          sat16(tap[1] - rnd(p[1], 14 + mu_fb)))

        self.decisions = [None, code] + self.decisions[1:-1]
        return z, code, r


# RECEIVER

class Receiver:
    """Transaction model of ppc_rx, exact at the ports but without cycle timing.

    The caller places register accesses between the block steps (start,
    combine, finish) in the order in which the core performs them.
    """

    def __init__(self, lanes=12, derotate=True, probe_history=True):
        if lanes not in (6, 12):
            raise ValueError("lanes must be 6 or 12")
        self.lanes = lanes
        self.layout = lane_elements(lanes)
        self.derotate = derotate
        self.probe_history = probe_history

        # SRAM contents survive a core reset and start unknown
        self.est_i = np.zeros((ELEMENTS, TAPS), dtype=np.int64)
        self.est_q = np.zeros((ELEMENTS, TAPS), dtype=np.int64)
        self.est_known = np.zeros((ELEMENTS, TAPS), dtype=bool)
        self.ring_i = np.zeros((ELEMENTS, RING), dtype=np.int64)
        self.ring_q = np.zeros((ELEMENTS, RING), dtype=np.int64)
        self.bank_i = np.zeros((ERROR_BANKS, 256), dtype=np.int64)
        self.bank_q = np.zeros((ERROR_BANKS, 256), dtype=np.int64)
        self.bank_known = np.zeros((ERROR_BANKS, 256), dtype=bool)

        self.reset()

    # CORE RESET

    def reset(self):
        self.ctrl = CTRL_RESET
        self.mask = MASK_RESET
        self.gain0 = GAIN0_RESET
        self.gain1 = GAIN1_RESET
        self.status = 0
        self.blocks = 0
        self.active = MODE_IDLE
        self.ctrl_written = False       # host write of CTRL since the block started

        self.beat_count = 0
        self.skip_to_last = False
        self.partial = []
        self.raw = deque()
        self.pending = deque()          # the one-instant input buffer
        self.framing_errors = 0

        self.ring_count = 0
        self.ring_known = np.zeros(RING, dtype=bool)
        self.running = False
        self.after_idle = True
        self.parity = 0
        self.w0 = None

        self.dfe = Dfe()
        self.history = [0] * HISTORY
        self.probe = Prbs15()
        self.in_acquisition = False
        self.acq_count = 0
        self.first_acq = False
        self.training = False
        self.previous_mode = MODE_IDLE
        self.work = None

        self.last_symbols = []
        self.last_decisions = []
        self.last_rotations = []
        self.last_outputs = []
        self.last_saved = None
        self.last_errors = None

    # REGISTER PORT

    def read(self, addr):
        addr &= 0xFF
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_CTRL:
            return self.ctrl
        if addr == ADDR_MASK:
            return self.mask
        if addr == ADDR_GAIN0:
            return self.gain0
        if addr == ADDR_GAIN1:
            return self.gain1
        if addr == ADDR_STATUS:
            ring_full = STATUS_RING_FULL if self.ring_count >= RING else 0
            return self.status | ring_full | (self.active << 4)
        if addr == ADDR_BLOCKS:
            return self.blocks
        if addr == ADDR_PLL_FREQ:
            return self.dfe.freq
        if addr == ADDR_CONFIG:
            return self.lanes
        return 0

    def write(self, addr, data):
        addr &= 0xFF
        old = self.read(addr)
        if addr == ADDR_CTRL:
            self.ctrl = data & CTRL_BITS
            self.ctrl_written = True
        elif addr == ADDR_MASK:
            self.mask = data & MASK_RESET
        elif addr == ADDR_GAIN0:
            self.gain0 = data & GAIN0_BITS
        elif addr == ADDR_GAIN1:
            self.gain1 = data & GAIN1_BITS
        elif addr == ADDR_STATUS:
            self.status &= ~(data & (STATUS_OVERFLOW | STATUS_FRAMING))
        return old

    # SAMPLE STREAM

    def send(self, beats):
        """Beats offered at s_axis, in order. They are taken only when the input
        buffer has room, so the framing check sees them as the ring needs them."""
        self.raw.extend(beats)
        if not self.running:
            self._drain()

    def _drain(self):
        while True:
            self._fetch()
            if not self.pending:
                return
            self._write_instant(self.pending.popleft())

    def _fetch(self):
        while not self.pending and self.raw:
            data, last = self.raw.popleft()
            self._beat(data, last)

    def _beat(self, data, last):
        if self.skip_to_last:
            if last:
                self.skip_to_last = False
                self.beat_count = 0
            return
        self.partial.append(data)
        if self.beat_count < BEATS - 1:
            if last:
                self._framing_error()
            else:
                self.beat_count += 1
            return
        if last:
            self.pending.append(self.partial)
            self.partial = []
            self.beat_count = 0
        else:
            self._framing_error()
            self.skip_to_last = True

    def _framing_error(self):
        self.partial = []
        self.beat_count = 0
        self.status |= STATUS_FRAMING
        self.framing_errors += 1

    def _write_instant(self, beats):
        position = self.ring_count % RING
        for j, data in enumerate(beats):
            low = unpack_word(data & 0xFFFFFFFF)
            high = unpack_word(data >> 32)
            self.ring_i[2 * j, position], self.ring_q[2 * j, position] = low
            self.ring_i[2 * j + 1, position], self.ring_q[2 * j + 1, position] = high
        self.ring_known[position] = True
        self.ring_count += 1

    def _need_instant(self, index):
        while self.ring_count <= index:
            self._fetch()
            if not self.pending:
                raise StimulusShort(f"instant {index} has not arrived")
            self._write_instant(self.pending.popleft())
            self._fetch()

    # BLOCK START

    def start_block(self, dropped=False):
        """Start the next block. Returns its mode (MODE_IDLE if none runs)."""
        mode = self.ctrl & 3
        if mode == 3:
            mode = MODE_IDLE
        self.ctrl_written = False
        self.work = {
            "mode": mode,
            "acq_blocks": max(1, (self.ctrl >> 4) & 0x3F),
            "mask": self.mask,
            "comb_shift": self.gain0 & 0x3F,
            "acq_shift": (self.gain0 >> 8) & 0x1F,
            "mu_est": (self.gain0 >> 16) & 0x1F,
            "mu_acq": (self.gain0 >> 24) & 0x1F,
            "mu_ff": self.gain1 & 0x1F,
            "mu_fb": (self.gain1 >> 8) & 0x1F,
            "kp_shift": (self.gain1 >> 16) & 0x1F,
            "ki_shift": (self.gain1 >> 24) & 0x1F,
        }

        if mode == MODE_IDLE:
            self.running = False
            self.after_idle = True
            self.in_acquisition = False
            self.active = MODE_IDLE
            self.previous_mode = MODE_IDLE
            self._drain()
            return MODE_IDLE

        if self.running:
            self.w0 += OUTPUTS
            self._need_instant(self.w0)
        else:
            if self.ring_count < RING:
                raise StimulusShort("block started before the ring was full")
            self.w0 = self.ring_count - 1
            self.running = True
        self.active = mode

        self.first_acq = False
        self.training = False
        if mode == MODE_ACQUIRE:
            if not self.in_acquisition:
                self.dfe.init()
                self.probe = Prbs15()
                self.history = [self.probe.symbol() for _ in range(HISTORY)][::-1]
                self.status &= ~STATUS_ACQUIRED
                self.in_acquisition = True
                self.acq_count = 0
                self.first_acq = True
            else:
                for _ in range(SYMBOLS):
                    self._shift_history(self.probe.symbol())
                self.training = True
            self.acq_count += 1
        else:
            if self.previous_mode == MODE_ACQUIRE and not self.probe_history:
                self.history = [None] * HISTORY
            self.in_acquisition = False
        self.previous_mode = mode

        if mode == MODE_TRACK and dropped:
            self.status |= STATUS_OVERFLOW
        return mode

    def _shift_history(self, code):
        self.history = [code] + self.history[:-1]

    # COMBINE

    def combine(self):
        """Run the 16 sweeps. Returns the soft symbols of a tracking block."""
        work = self.work
        tracking = work["mode"] == MODE_TRACK
        equalize = tracking or self.training
        mask = work["mask"]
        est_tainted = ~self.est_known.all(axis=1)

        symbols = []
        self.last_outputs = []
        self.last_decisions = []
        self.last_rotations = []
        for i in range(OUTPUTS):
            start = self.w0 - 255 + i
            positions = (start + np.arange(TAPS)) % RING
            x_i = self.ring_i[:, positions]
            x_q = self.ring_q[:, positions]

            # one sum per element, x * conj(h) with the time-reversed tap order
            element_i = (x_i * self.est_i + x_q * self.est_q).sum(axis=1)
            element_q = (x_q * self.est_i - x_i * self.est_q).sum(axis=1)

            total_i = total_q = 0
            tainted = not self.ring_known[positions].all()
            for pair_lanes in self.layout:
                for elements in pair_lanes:
                    lane_i = lane_q = 0
                    for element in elements:
                        if mask >> element & 1:
                            lane_i += int(element_i[element])
                            lane_q += int(element_q[element])
                            tainted |= bool(est_tainted[element])
                    assert -(1 << 43) <= lane_i < (1 << 43)
                    assert -(1 << 43) <= lane_q < (1 << 43)
                    total_i += lane_i
                    total_q += lane_q
            shift = work["comb_shift"]
            y = (sat16(rnd(total_i, shift)), sat16(rnd(total_q, shift)))
            self.last_outputs.append(y)

            # oldest sample of the window into the error bank
            slot = (16 * self.parity + i) % ERROR_SLOTS
            oldest = start % RING
            for element in range(ELEMENTS):
                bank, word = error_address(element, slot)
                self.bank_i[bank, word] = self.ring_i[element, oldest]
                self.bank_q[bank, word] = self.ring_q[element, oldest]
                self.bank_known[bank, word] = self.ring_known[oldest]

            if equalize:
                self.dfe.push(y, tainted)
            if equalize and i % 2 == 1:
                # probe symbol in place of the slicer when training
                n = i // 2
                reference = self.history[7 - n] if self.training else None
                z, code, r = self.dfe.symbol(work["mu_ff"], work["mu_fb"],
                                             work["kp_shift"], work["ki_shift"], reference)
                self.last_decisions.append(code)
                self.last_rotations.append(r)
                if tracking:
                    if self.dfe.tainted:
                        raise UnknownDependency(
                            f"block {self.blocks} symbol {n} depends on unknown memory")
                    symbols.append(z)
                    self._shift_history(code)

            # the instant that replaces the oldest sample
            if i < OUTPUTS - 1:
                self._need_instant(self.w0 + i + 1)
            else:
                self._fetch()
                if self.pending and self.ring_count == self.w0 + OUTPUTS:
                    self._write_instant(self.pending.popleft())
                    self._fetch()

        self.last_symbols = symbols
        return symbols

    # PREDICT AND UPDATE

    def _saved_samples(self):
        saved_i = np.zeros((ELEMENTS, OUTPUTS), dtype=np.int64)
        saved_q = np.zeros((ELEMENTS, OUTPUTS), dtype=np.int64)
        known = np.ones((ELEMENTS, OUTPUTS), dtype=bool)
        for o in range(-8, 8):
            if o < 0 and self.after_idle:
                continue
            slot = (16 * self.parity + o) % ERROR_SLOTS
            for element in range(ELEMENTS):
                bank, word = error_address(element, slot)
                saved_i[element, o + 8] = self.bank_i[bank, word]
                saved_q[element, o + 8] = self.bank_q[bank, word]
                known[element, o + 8] = self.bank_known[bank, word]
        return saved_i, saved_q, known

    def _history_matrix(self):
        """dh[o - k] for offsets o = -8..7 (rows) and taps k (columns)."""
        values = np.array([decision_value(code) for code in self.history], dtype=np.int64)
        position = np.arange(-8, 8)[:, None] - np.arange(TAPS)[None, :]
        even = position % 2 == 0
        entry = np.where(even, (6 - position) // 2, 0)
        dh_i = np.where(even, values[entry, 0], 0)
        dh_q = np.where(even, values[entry, 1], 0)
        return dh_i, dh_q

    def finish_block(self):
        work = self.work
        mode = work["mode"]
        saved_i, saved_q, saved_known = self._saved_samples()
        dh_i, dh_q = self._history_matrix()
        self.last_saved = (saved_i, saved_q)

        if self.first_acq:
            err_i, err_q = saved_i, saved_q
            tainted = ~saved_known.all(axis=1)
            shift = work["acq_shift"]
            old_i = np.zeros_like(self.est_i)
            old_q = np.zeros_like(self.est_q)
        else:
            rot_i = np.repeat(np.array([r[0] for r in self.last_rotations], dtype=np.int64), 2)
            rot_q = np.repeat(np.array([r[1] for r in self.last_rotations], dtype=np.int64), 2)
            if not self.derotate:
                rot_i[:] = ONE
                rot_q[:] = 0
            a_i = saved_i * rot_i + saved_q * rot_q
            a_q = saved_q * rot_i - saved_i * rot_q
            p_i = self.est_i @ dh_i.T - self.est_q @ dh_q.T
            p_q = self.est_i @ dh_q.T + self.est_q @ dh_i.T
            err_i = sat16(rnd(a_i - p_i, 14))
            err_q = sat16(rnd(a_q - p_q, 14))
            tainted = ~saved_known.all(axis=1) | ~self.est_known.all(axis=1)
            shift = work["mu_est"] if mode == MODE_TRACK else work["mu_acq"]
            old_i, old_q = self.est_i, self.est_q
        self.last_errors = (err_i, err_q)

        c_i = err_i @ dh_i + err_q @ dh_q
        c_q = err_q @ dh_i - err_i @ dh_q
        self.est_i = sat16(old_i + rnd(c_i, 14 + shift))
        self.est_q = sat16(old_q + rnd(c_q, 14 + shift))
        self.est_known = np.repeat(~tainted[:, None], TAPS, axis=1)

        # A host write of CTRL during the last block stands, and its mode
        # applies at the next block start in place of tracking.
        if mode == MODE_ACQUIRE and self.acq_count >= work["acq_blocks"]:
            self.status |= STATUS_ACQUIRED
            if not self.ctrl_written:
                self.ctrl = (self.ctrl & ~3) | MODE_TRACK
            self.in_acquisition = False

        self.blocks = wrap32(self.blocks + 1)
        self.parity ^= 1
        self.after_idle = False

    def block(self, dropped=False):
        """One whole block. Returns its soft symbols, or None if it is not tracking."""
        mode = self.start_block(dropped)
        if mode == MODE_IDLE:
            return None
        symbols = self.combine()
        self.finish_block()
        return symbols if mode == MODE_TRACK else None
