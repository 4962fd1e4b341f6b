# ============================================================================
# cid_model.py: bit-exact reference model of the identifier
# ============================================================================

from functools import lru_cache

import numpy as np

TAPS = 36
READERS = 2
BEATS = 18
FLAG_BITS = {"P": 0, "u": 1, "g": 2, "e": 3, "w": 4, "alpha": 5}

# The DELTA register refuses a larger delta, which lets u leave Q1.17 with
# full-scale decisions.
DELTA_MAX = 0x00400000


# ----------------------------------------------------------------------------
# Narrowing
# ----------------------------------------------------------------------------
class Counter:
    """Ties and saturations met by each rounding or clamp, by class."""

    def __init__(self):
        self.ties = dict.fromkeys(["P", "forget", "u", "g", "e", "w"], 0)
        self.flags = 0

    def flag(self, name, hit):
        if hit:
            self.flags |= 1 << FLAG_BITS[name]


def rne(value, shift, counter=None, name=None):
    """Drop shift bits of an integer or int64 array, round to nearest even."""
    if shift == 0:
        return value
    quotient = value >> shift
    rest = value - (quotient << shift)
    half = 1 << (shift - 1)
    tie = rest == half
    if counter is not None:
        counter.ties[name] += int(np.count_nonzero(tie))
    return quotient + ((rest > half) | (tie & ((quotient & 1) == 1)))


def sat(value, width, counter=None, name=None):
    """Clamp to the two's complement range of width bits."""
    low, high = -(1 << (width - 1)), (1 << (width - 1)) - 1
    clamped = np.clip(value, low, high)
    if counter is not None:
        counter.flag(name, np.any(clamped != value))
    return clamped


def reciprocal(alpha):
    """Mantissa R_m and leading-one position p of a clamped alpha."""
    alpha = int(alpha)
    position = alpha.bit_length() - 1
    if not 21 <= position <= 27:
        raise ValueError(f"alpha {alpha:#x} outside UQ6.22 after the clamp")
    mantissa = ((1 << (24 + position)) // alpha + 1) >> 1
    return mantissa, position


def field(value, width):
    """Signed value of the low width bits."""
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------
class Engine:
    """P, both weight vectors, u and the sticky flags, from one init on."""

    def __init__(self, delta):
        if not 0 < delta <= DELTA_MAX:
            raise ValueError(f"delta {delta:#x} outside the register's range, 1 to {DELTA_MAX:#010x} in Q8.24")
        self.P = np.diag(np.full(TAPS, delta, dtype=np.int64))
        self.W = np.zeros((READERS, TAPS), dtype=np.int64)
        self.U = None
        self.updates = 0
        self.counter = Counter()

    @property
    def flags(self):
        return self.counter.flags

    def _u(self, x):
        product = self.P @ np.asarray(x, dtype=np.int64)
        return sat(rne(product, 12, self.counter, "u"), 18, self.counter, "u")

    def prime(self, x):
        """u(1) = P0 x(1), with nothing written and no forgetting."""
        self.U = self._u(x)

    def _product(self, G, U):
        """sym(g u^T): g of the lower index times u of the higher."""
        lower = np.minimum.outer(np.arange(TAPS), np.arange(TAPS))
        higher = np.maximum.outer(np.arange(TAPS), np.arange(TAPS))
        return G[lower] * U[higher]

    def _narrow_p(self, value):
        return rne(value, 10, self.counter, "P")

    def _forget(self, updated, m):
        return sat(updated + rne(updated, m, self.counter, "forget"), 32, self.counter, "P")

    def update(self, x, d, x_next, m, m_forget=None):
        """One update with window (x, d), lambda from m and the next x."""
        m_forget = m if m_forget is None else m_forget
        if not 6 <= m <= 12 or not 6 <= m_forget <= 12:
            raise ValueError(f"m = {m} outside 6 to 12")
        if self.U is None:
            raise RuntimeError("update before the prime pass")
        counter = self.counter
        X = np.asarray(x, dtype=np.int64)
        D = np.asarray(d, dtype=np.int64)
        U = self.U

        # alpha and reciprocal
        alpha = (1 << 22) - (1 << (22 - m)) + int(X @ U)
        counter.flag("alpha", alpha < 1 << 21)
        alpha = max(alpha, 1 << 21)
        mantissa, position = reciprocal(alpha)

        # gain
        G = sat(rne(U * mantissa, position + 1, counter, "g"), 18, counter, "g")

        # errors and weights
        E = sat(rne((D << 14) - self.W @ X, 6, counter, "e"), 18, counter, "e")
        step = rne(E[:, None] * G[None, :], 16, counter, "w")
        self.W = sat(self.W + step, 20, counter, "w")

        # P update, then forgetting
        updated = sat(self._narrow_p((self.P << 10) - self._product(G, U)), 32, counter, "P")
        self.P = self._forget(updated, m_forget)

        # u for the next window, from the P written back
        self.U = self._u(x_next)
        self.updates += 1
        self.alpha, self.mantissa, self.position, self.G, self.E = alpha, mantissa, position, G, E
        return self.W.copy()

    def look_ahead(self, x, d, m):
        """Flags of alpha and the errors of the next update, formed a pass early."""
        if not 6 <= m <= 12:
            raise ValueError(f"m = {m} outside 6 to 12")
        counter = self.counter
        X = np.asarray(x, dtype=np.int64)
        D = np.asarray(d, dtype=np.int64)
        alpha = (1 << 22) - (1 << (22 - m)) + int(X @ self.U)
        counter.flag("alpha", alpha < 1 << 21)
        sat(rne((D << 14) - self.W @ X, 6, counter, "e"), 18, counter, "e")

    def symmetric(self):
        return bool(np.array_equal(self.P, self.P.T))


# ----------------------------------------------------------------------------
# Window assembly
# ----------------------------------------------------------------------------
def fill_length(skew0, skew1):
    """F: samples that fill the taps and the longer skew line."""
    return (12 + max(skew0, skew1) + 3) // 4 * 4


class Sample:
    __slots__ = ("main", "side_a", "side_b", "y0", "y1")

    def __init__(self, main, side_a, side_b, y0, y1):
        self.main, self.side_a, self.side_b, self.y0, self.y1 = main, side_a, side_b, y0, y1

    def pack(self):
        return ((self.main & 63) | (self.side_a & 63) << 6 | (self.side_b & 63) << 12
                | (self.y0 & 255) << 18 | (self.y1 & 255) << 26)

    @classmethod
    def unpack(cls, word):
        return cls(field(word, 6), field(word >> 6, 6), field(word >> 12, 6),
                   field(word >> 18, 8), field(word >> 26, 8))


def pack_cycle(valid, samples):
    """One stream cycle as the integer {smp_valid, smp_data}."""
    data = 0
    for index, sample in enumerate(samples):
        data |= sample.pack() << (34 * index)
    return int(bool(valid)) << 136 | data


# Captures of one stream with different breaks unpack the same words again.
@lru_cache(maxsize=1 << 17)
def unpack_cycle(word):
    return bool(word >> 136 & 1), [Sample.unpack(word >> (34 * index)) for index in range(4)]


def held_cycles(holds):
    """Stream cycles that a list of holds covers, both ends included."""
    cycles = set()
    for first, last in holds:
        if last < first:
            raise ValueError(f"hold from cycle {first} to {last}")
        cycles.update(range(first, last + 1))
    return cycles


def capture(cycles, skew0, skew1, decimation, restarts=(), holds=(), decimations=()):
    """Windows of a stream, as (cycle, x, d) in stream order.

    cycles is a list of packed stream cycles. The count restarts before each
    cycle listed in restarts, as at a configuration change or an init.
    holds lists (first, last) pairs: HOLD reaches capture in cycle first
    and its release in cycle last. Both are breaks and no window is taken
    in between, so the cycles of a hold count as cycles without smp_valid.
    decimations lists (cycle, value) pairs: the decimation changes to value
    before that cycle, which is a break too.
    """
    changes = dict(decimations)
    for value in [decimation, *changes.values()]:
        if not 64 <= value <= 65532 or value % 4:
            raise ValueError(f"decimation {value} outside the register's range")
    fill = fill_length(skew0, skew1)
    restarts = set(restarts) | set(changes)
    held = held_cycles(holds)
    history, count, windows = [], 0, []
    for index, word in enumerate(cycles):
        if index in restarts:
            history, count = [], 0
            decimation = changes.get(index, decimation)
        valid, samples = unpack_cycle(word)
        if not valid or index in held:
            history, count = [], 0
            continue
        history.extend(samples)
        del history[:-80]
        count += 4
        if count >= fill and (count - fill) % decimation == 0:
            latest = len(history) - 1
            x = ([history[latest - c].main for c in range(12)]
                 + [history[latest - c].side_a for c in range(12)]
                 + [history[latest - c].side_b for c in range(12)])
            d = [history[latest - skew0].y0, history[latest - skew1].y1]
            windows.append((index, x, d))
    return windows


# ----------------------------------------------------------------------------
# Queue level and counters
# ----------------------------------------------------------------------------
QUEUE_WINDOWS = 64
COUNTER_ONES = (1 << 32) - 1


class Queue:
    """LEVEL, PEAK, WINDOWS and DROPS, one window event at a time.

    PEAK follows LEVEL one clk_core cycle later in the block, which no
    event order here can show.
    """

    def __init__(self):
        self.level = self.peak = self.windows = self.drops = 0

    def arrive(self):
        """A window at the queue: written, or dropped and counted when full."""
        if self.level >= QUEUE_WINDOWS:
            self.drops = min(self.drops + 1, COUNTER_ONES)
            return False
        self.level += 1
        self.windows = (self.windows + 1) & COUNTER_ONES
        self.peak = max(self.peak, self.level)
        return True

    def leave(self):
        if self.level == 0:
            raise ValueError("a window left an empty queue")
        self.level -= 1

    def init(self):
        """Init empties the queue and keeps PEAK, WINDOWS and DROPS."""
        self.level = 0

    def clear(self):
        """CLEAR zeroes the counters, and PEAK restarts from the level."""
        self.windows = self.drops = 0
        self.peak = self.level


# ----------------------------------------------------------------------------
# Kernel stream
# ----------------------------------------------------------------------------
def kernel_beats(weights):
    """The 18 beats of one kernel, as 80-bit integers, beat 0 first."""
    flat = [int(value) for value in np.asarray(weights).reshape(-1)]
    beats = []
    for beat in range(BEATS):
        word = 0
        for lane in range(4):
            word |= (flat[4 * beat + lane] & 0xFFFFF) << (20 * lane)
        beats.append(word)
    return beats


def run(windows, delta, lambdas, engine=None):
    """Kernels of init, prime and every update that a window list allows.

    lambdas gives m for each update index from 1 on, as a callable or one
    value. Returns the engine and the weights after each update.
    """
    engine = engine or Engine(delta)
    m_of = (lambda index: lambdas) if isinstance(lambdas, int) else lambdas
    kernels = []
    if not windows:
        return engine, kernels
    engine.prime(windows[0][1])
    for index in range(len(windows) - 1):
        _, x, d = windows[index]
        kernels.append(engine.update(x, d, windows[index + 1][1], m_of(index + 1)))
    _, x, d = windows[-1]
    engine.look_ahead(x, d, m_of(len(windows)))
    return engine, kernels
