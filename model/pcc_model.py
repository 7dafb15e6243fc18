"""Bit-true reference model of the Seixal-PCC canceller.

Every quantity is a complex pair of Python integers (I, Q). The rules follow
the *Seixal-PCC specification* (sections *Signal processing*, *Solver*,
*Replica and residual*, *Frame edges*) and the pass rules of the *Seixal-PCC
interface* (section *Frames and passes*).
"""

import math

FRAME = 4096
SYMBOLS = 2048
TAPS = 5
UNKNOWNS = 10
ACC_BITS = 41

RRC = [8192, 4768, -493, -1306, 407, 501, -288, -140, 163]

REG_RESET = {
    "FREQ": 0,
    "RES_SHIFT": 0,
    "DIAG_FLOOR": 0x400,
    "PASS_GUARD": 0x4B0,
    "SOLVE_ITER": 4,
}

# event counters: fields of each register, low field first, with their widths
COUNTERS = {
    "CNT_STALL": (("stall", 16),),
    "CNT_SOFT_DROP": (("soft_drop", 16),),
    "CNT_TLAST": (("tlast_comp", 8), ("tlast_loc", 8), ("tlast_soft", 8)),
    "CNT_EDGE": (("edge", 16),),
    "CNT_FRAME_DROP": (("frame_drop", 16),),
    "CNT_FRAMES": (("frames", 16),),
}
WIDTHS = {field: width for fields in COUNTERS.values() for field, width in fields}


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def sat_sym(value, width):
    high = (1 << (width - 1)) - 1
    return max(-high, min(high, value))


def rnd(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def conj(c):
    return (c[0], -c[1])


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def pack(c, width):
    mask = (1 << width) - 1
    return (c[0] & mask) | ((c[1] & mask) << width)


# sine and cosine table

def _round_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    # a value this close to a half would make the table depend on the float library
    assert abs(abs(value) - math.floor(abs(value)) - 0.5) > 1e-6
    return magnitude if value >= 0 else -magnitude


COS_TABLE = [_round_away(2047 * math.cos(2 * math.pi * p / 1024)) for p in range(1024)]
SIN_TABLE = [_round_away(2047 * math.sin(2 * math.pi * p / 1024)) for p in range(1024)]


# rotator

def phase(n, freq):
    return (n * (freq & 0xFFFFFF)) % (1 << 24)


def rotate_sample(local, n, freq):
    index = phase(n, freq) >> 14
    c = COS_TABLE[index]
    s = SIN_TABLE[index]
    x_i = sat(rnd(local[0] * c - local[1] * s, 8), 12)
    x_q = sat(rnd(local[0] * s + local[1] * c, 8), 12)
    return (x_i, x_q)


def rotate_frame(local, freq, before, after):
    """x[n] for n = -2 to 4097; before and after hold l[-2], l[-1] and l[4096], l[4097]."""
    extended = list(before) + list(local) + list(after)
    return [rotate_sample(extended[n + 2], n, freq) for n in range(-2, FRAME + 2)]


# interpolator

def interpolate(soft):
    upsampled = [(0, 0)] * FRAME
    for m, symbol in enumerate(soft):
        upsampled[2 * m] = symbol
    out = []
    for n in range(FRAME):
        acc_i = 0
        acc_q = 0
        for t in range(-8, 9):
            m = n - t
            if 0 <= m < FRAME:
                g = RRC[abs(t)]
                acc_i += g * upsampled[m][0]
                acc_q += g * upsampled[m][1]
        out.append((sat(rnd(acc_i, 10), 12), sat(rnd(acc_q, 10), 12)))
    return out


# correlations

def correlate(a, b, d):
    """sum over n of a[n-d] conj(b[n]), samples outside the frame taken as 0."""
    acc_i = 0
    acc_q = 0
    for n in range(max(0, d), min(FRAME, FRAME + d)):
        ai, aq = a[n - d]
        bi, bq = b[n]
        acc_i += ai * bi + aq * bq
        acc_q += aq * bi - ai * bq
    limit = 1 << (ACC_BITS - 1)
    assert -limit <= acc_i < limit and -limit <= acc_q < limit
    return (acc_i, acc_q)


def correlations_own(r, x):
    store = {}
    for k in range(-2, 3):
        store[k + 2] = correlate(r, x, -k)
    for d in range(5):
        store[5 + d] = correlate(x, x, d)
    return store


def correlations_joint(r, x, s):
    store = {}
    for k in range(-2, 3):
        store[10 + k + 2] = correlate(r, s, -k)
    for d in range(5):
        store[15 + d] = correlate(s, s, d)
    for d in range(-4, 5):
        store[20 + d + 4] = correlate(x, s, d)
    return store


# solver

def lag(i):
    return i - 2 if i < TAPS else i - 7


def _auto(scaled, base, shift):
    if shift >= 0:
        return scaled[base + shift]
    return conj(scaled[base - shift])


def matrix_entry(scaled, i, j):
    x_row = i < TAPS
    x_col = j < TAPS
    if x_row and x_col:
        return _auto(scaled, 5, lag(j) - lag(i))
    if x_row:
        return conj(scaled[20 + lag(i) - lag(j) + 4])
    if x_col:
        return scaled[20 + lag(j) - lag(i) + 4]
    return _auto(scaled, 15, lag(j) - lag(i))


def solve(store, pass_number, iterations, floor, start):
    threshold = max(floor, 1)
    x_candidate = store[5][0] >= threshold
    s_candidate = pass_number > 0 and store[15][0] >= threshold
    taps = [(0, 0)] * UNKNOWNS
    diagonals = []
    if x_candidate:
        diagonals.append(store[5][0])
    if s_candidate:
        diagonals.append(store[15][0])
    if not diagonals:
        return taps, 0
    shift = max(0, max(diagonals).bit_length() - 21)

    # a carrier far weaker than the other is dropped before the reciprocal
    x_active = x_candidate and (store[5][0] >> shift) >= (1 << 10)
    s_active = s_candidate and (store[15][0] >> shift) >= (1 << 10)
    active = [i for i in range(UNKNOWNS) if (x_active if i < TAPS else s_active)]
    if not active:
        return taps, shift

    scaled = {}
    for index, value in store.items():
        if index in range(0, 5) or index in range(10, 15):
            width = 26
        else:
            width = 22
        scaled[index] = (sat_sym(value[0] >> shift, width), sat_sym(value[1] >> shift, width))

    for i in active:
        taps[i] = start[i]

    matrix = [[matrix_entry(scaled, i, j) if i in active and j in active else None
               for j in range(UNKNOWNS)] for i in range(UNKNOWNS)]
    rhs = [(scaled[lag(i) + 2] if i < TAPS else scaled[10 + lag(i) + 2]) if i in active else None
           for i in range(UNKNOWNS)]

    for _ in range(iterations):
        for i in active:
            acc_i = rhs[i][0] << 10
            acc_q = rhs[i][1] << 10
            for j in active:
                if j == i:
                    continue
                product = cmul(matrix[i][j], taps[j])
                acc_i -= product[0]
                acc_q -= product[1]
            d = matrix[i][i][0]
            assert (1 << 10) <= d < (1 << 21)
            z = 0
            while (d << z) < (1 << 20):
                z += 1
            q = (1 << 40) // (d << z)
            taps[i] = (sat(rnd(acc_i * q, 40 - z), 16), sat(rnd(acc_q * q, 40 - z), 16))
    return taps, shift


# replica and residual

def residual(r, x_ext, taps, res_shift):
    out = []
    for n in range(FRAME):
        acc_i = 0
        acc_q = 0
        for k in range(-2, 3):
            product = cmul(taps[k + 2], x_ext[n - k + 2])
            acc_i += product[0]
            acc_q += product[1]
        e_i = r[n][0] - rnd(acc_i, 10)
        e_q = r[n][1] - rnd(acc_q, 10)
        out.append((sat(rnd(e_i, res_shift), 12), sat(rnd(e_q, res_shift), 12)))
    return out


# frame and pass rules

class Frame:
    def __init__(self, comp, local, name=""):
        assert len(comp) == FRAME and len(local) == FRAME
        self.comp = comp
        self.local = local
        self.name = name


class PassResult:
    def __init__(self, tag, pass_number, taps, samples, edge_missing, shift):
        self.tag = tag
        self.pass_number = pass_number
        self.taps = taps
        self.samples = samples
        self.edge_missing = edge_missing
        self.shift = shift

    @property
    def tuser(self):
        return (self.pass_number << 1) | self.tag

    def words(self):
        return [pack(c, 12) for c in self.samples]

    def tap_words(self):
        return [pack(t, 16) for t in self.taps]


class Canceller:
    """Frame-level behaviour: registers, swaps, passes and counters."""

    def __init__(self):
        self.shadow = dict(REG_RESET)
        self.counters = {field: 0 for field in WIDTHS}
        self.clear_frames()

    def clear_frames(self):
        self.next_tag = 0
        self.tail = [(0, 0), (0, 0)]
        self.work = None
        self.tag = None
        self.passes = 0
        self.taps = [(0, 0)] * UNKNOWNS

    def reset(self):
        self.__init__()

    def count(self, field, amount=1):
        self.counters[field] = min(self.counters[field] + amount, (1 << WIDTHS[field]) - 1)

    def _restart(self, register, same_cycle):
        """Restarts the fields of a counter from the events of the access's own cycle."""
        same_cycle = same_cycle or {}
        for field, _ in COUNTERS[register]:
            self.counters[field] = 0
            self.count(field, same_cycle.get(field, 0))

    def read_counter(self, register, same_cycle=None):
        """A read returns the count as it stood before its cycle, and restarts the counter."""
        value = 0
        shift = 0
        for field, width in COUNTERS[register]:
            value |= self.counters[field] << shift
            shift += width
        self._restart(register, same_cycle)
        return value

    def write_counter(self, register, same_cycle=None):
        """A write discards the count; the events of its own cycle stay."""
        self._restart(register, same_cycle)

    def bist(self, soft_waiting=0):
        self.count("soft_drop", soft_waiting)
        self.clear_frames()

    def write(self, name, value):
        if name == "FREQ":
            value &= 0xFFFFFF
        elif name == "RES_SHIFT":
            value = min(value & 7, 4)
        elif name == "PASS_GUARD":
            value &= 0x1FFF
        elif name == "SOLVE_ITER":
            value &= 0xF
            value = max(value, 1)
        elif name == "DIAG_FLOOR":
            value &= 0xFFFFFFFF
        self.shadow[name] = value

    def swap(self, frame):
        self.active = dict(self.shadow)
        self.before = list(self.tail)
        self.tail = list(frame.local[FRAME - 2:])
        self.work = frame
        self.tag = self.next_tag
        self.next_tag ^= 1
        self.passes = 0
        self.store = {}
        self.count("frames")
        return self.tag

    def _sweep(self, head, pass_number, soft):
        head = list(head)[:2]
        missing = 2 - len(head)
        if missing:
            self.count("edge")
        after = head + [(0, 0)] * missing
        freq = self.active["FREQ"]
        x_ext = rotate_frame(self.work.local, freq, self.before, after)
        x = x_ext[2:FRAME + 2]
        r = self.work.comp
        if pass_number == 0:
            self.store.update(correlations_own(r, x))
            start = [(0, 0)] * UNKNOWNS
        else:
            s = interpolate(soft)
            self.store.update(correlations_joint(r, x, s))
            start = list(self.taps)
            if pass_number == 1:
                start[TAPS:] = [(0, 0)] * TAPS
        taps, shift = solve(self.store, pass_number, self.active["SOLVE_ITER"],
                            self.active["DIAG_FLOOR"], start)
        self.taps = taps
        samples = residual(r, x_ext, taps[:TAPS], self.active["RES_SHIFT"])
        return PassResult(self.tag, pass_number, taps, samples, missing, shift)

    def pass0(self, head):
        return self._sweep(head, 0, None)

    def soft(self, symbols, tag, head, guard_open=True, swap_first=False):
        """A soft frame that could start a pass now; None when it is dropped."""
        if swap_first or not guard_open or tag != self.tag or self.passes >= 3:
            self.count("soft_drop")
            return None
        self.passes += 1
        return self._sweep(head, self.passes, symbols)

    def solver_store(self):
        return dict(self.store)
