#!/usr/bin/env python3
# ============================================================================
# selftest.py: hand-worked checks of the reference model
# ============================================================================

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import cid_model as model

failures = []


def check(name, got, expected):
    if not np.array_equal(np.asarray(got), np.asarray(expected)):
        failures.append(f"{name}: got {got}, expected {expected}")


# ----------------------------------------------------------------------------
# Rounding to nearest even
# ----------------------------------------------------------------------------
check("rne 2.5", model.rne(5, 1), 2)
check("rne 3.5", model.rne(7, 1), 4)
check("rne -2.5", model.rne(-5, 1), -2)
check("rne -3.5", model.rne(-7, 1), -4)
check("rne 1.5", model.rne(6, 2), 2)
check("rne 2.5 by 4", model.rne(10, 2), 2)
check("rne 2.75", model.rne(11, 2), 3)
check("rne 2.25", model.rne(9, 2), 2)
check("rne -2.75", model.rne(-11, 2), -3)
check("rne array", model.rne(np.array([5, 7, -5, -7, 3, -3]), 1), [2, 4, -2, -4, 2, -2])

# P = 2 LSB less g u = 1.5 LSB leaves 0.5 LSB, which rounds to 0, not 1
check("P update tie", model.rne((2 << 10) - 1536, 10), 0)

counter = model.Counter()
model.rne(np.array([512, 1536, 513, -512]), 10, counter, "P")
check("tie count", counter.ties["P"], 3)

# ----------------------------------------------------------------------------
# Saturation
# ----------------------------------------------------------------------------
counter = model.Counter()
check("sat high", model.sat(131072, 18, counter, "u"), 131071)
check("sat flag", counter.flags, 1 << model.FLAG_BITS["u"])
counter = model.Counter()
check("sat low", model.sat(-131073, 18, counter, "g"), -131072)
check("sat edge", model.sat(np.array([-131072, 131071]), 18), [-131072, 131071])
check("sat flag g", counter.flags, 1 << model.FLAG_BITS["g"])
counter = model.Counter()
model.sat(np.array([-(1 << 31), (1 << 31) - 1]), 32, counter, "P")
check("no flag in range", counter.flags, 0)

# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------
check("alpha 1", model.reciprocal(1 << 22), (1 << 23, 22))
check("alpha 0.5", model.reciprocal(1 << 21), (1 << 23, 21))
check("alpha 1.5", model.reciprocal(3 << 21), (5592405, 22))
check("alpha below 1", model.reciprocal((1 << 22) - 1), (4194305, 21))
check("alpha 37", model.reciprocal(37 << 22)[1], 27)

rng = np.random.default_rng(7)
for alpha in list(rng.integers(1 << 21, 37 << 22, 4000)) + [(1 << p) - 1 for p in range(22, 29)]:
    alpha = int(alpha)
    mantissa, position = model.reciprocal(alpha)
    exact = Fraction(1 << (23 + position), alpha)
    if abs(mantissa - exact) >= Fraction(1, 2) or not (1 << 22) <= mantissa <= (1 << 23):
        failures.append(f"reciprocal of {alpha:#x}: {mantissa} against {float(exact)}")
        break

# ----------------------------------------------------------------------------
# One update worked by hand
# ----------------------------------------------------------------------------
# delta = 0.25, x = 0.5 on tap 0, d_0 = 0.5, m = 6:
# u = 0.125 (16384), alpha = 1 - 2^-6 + 0.0625 (4390912), R_m = 8012999 at p = 22,
# g = 16384 R_m / 2^23 = 15650.39 (15650), e_0 = 0.5 (16384),
# w = 15650 x 16384 / 2^16 = 3912.5, a tie (3912), P' = 2^22 - 15650 x 16 = 3943904,
# P = P' + P'/64 = 3943904 + 61623.5, a tie (4005528), and an idle diagonal
# entry grows to 4259840.
engine = model.Engine(1 << 22)
x = [16] + [0] * 35
engine.prime(x)
check("prime u", engine.U[0], 16384)
weights = engine.update(x, [64, 0], x, 6)
check("alpha", engine.alpha, 4390912)
check("mantissa", (engine.mantissa, engine.position), (8012999, 22))
check("gain", engine.G[0], 15650)
check("error", engine.E, [16384, 0])
check("weight", weights[0, 0], 3912)
check("other weights", np.count_nonzero(weights), 1)
check("P diagonal", engine.P[0, 0], 4005528)
check("idle diagonal", engine.P[1, 1], 4259840)

# prime pass reads P0 without forgetting
engine = model.Engine(0x00400000)
engine.prime([31] * 36)
check("prime without forgetting", engine.U, [31 << 10] * 36)

# ----------------------------------------------------------------------------
# Window assembly
# ----------------------------------------------------------------------------
check("fill 0", model.fill_length(0, 0), 12)
check("fill 5", model.fill_length(5, 2), 20)
check("fill 63", model.fill_length(0, 63), 76)

samples = [model.Sample(index % 32, -(index % 32), 3, index % 128, -(index % 128)) for index in range(400)]
cycles = [model.pack_cycle(True, samples[4 * index:4 * index + 4]) for index in range(100)]
windows = model.capture(cycles, 2, 7, 64)
check("first window cycle", windows[0][0], 4)
check("window step", [window[0] for window in windows[:3]], [4, 20, 36])
check("taps", windows[0][1][:3], [19, 18, 17])
check("targets", windows[0][2], [17, -12])
gapped = list(cycles)
gapped[10] = model.pack_cycle(False, samples[40:44])
check("gap restarts count", [window[0] for window in model.capture(gapped, 2, 7, 64)][:3], [4, 15, 31])
check("restart", [window[0] for window in model.capture(cycles, 2, 7, 64, restarts=[30])][:4], [4, 20, 34, 50])
check("decimation change", [window[0] for window in model.capture(cycles, 2, 7, 64, decimations=[(30, 100)])][:4],
      [4, 20, 34, 59])
check("pack round trip", model.pack_cycle(*model.unpack_cycle(cycles[7])), cycles[7])

# ----------------------------------------------------------------------------
# Adaptation hold
# ----------------------------------------------------------------------------
# HOLD from cycle 10 to 25: the window due at 20 is not taken, and the
# release restarts the count, so the next window needs five cycles after 25.
held = model.capture(cycles, 2, 7, 64, holds=[(10, 25)])
restarted = model.capture(cycles, 2, 7, 64, restarts=[26])
check("hold windows", [window[0] for window in held][:4], [4, 30, 46, 62])
check("hold contents", held[1:4] == restarted[2:5], True)
check("hold of one cycle", [window[0] for window in model.capture(cycles, 2, 7, 64, holds=[(6, 6)])][:3], [4, 11, 27])
gap = [model.pack_cycle(False, samples[0:4])] * 16
check("hold as a gap", held == model.capture(cycles[:10] + gap + cycles[26:], 2, 7, 64), True)

# ----------------------------------------------------------------------------
# Queue level and counters
# ----------------------------------------------------------------------------
queue = model.Queue()
for _ in range(70):
    queue.arrive()
check("queue full", (queue.level, queue.peak, queue.windows, queue.drops), (64, 64, 64, 6))
for _ in range(10):
    queue.leave()
check("peak held while the level falls", (queue.level, queue.peak), (54, 64))
queue.init()
check("init keeps peak and counters", (queue.level, queue.peak, queue.windows, queue.drops), (0, 64, 64, 6))
for _ in range(3):
    queue.arrive()
queue.leave()
queue.clear()
check("clear restarts peak from the level", (queue.level, queue.peak, queue.windows, queue.drops), (2, 2, 0, 0))

queue = model.Queue()
queue.drops, queue.windows = model.COUNTER_ONES - 2, model.COUNTER_ONES
queue.level = 64
drops = []
for _ in range(5):
    queue.arrive()
    drops.append(queue.drops)
check("drops stop at all ones", drops, [model.COUNTER_ONES - 1] + [model.COUNTER_ONES] * 4)
queue.leave()
queue.arrive()
check("windows wrap", queue.windows, 0)
queue.clear()
check("clear after all ones", queue.drops, 0)

# ----------------------------------------------------------------------------
# Symmetry of P over a long run
# ----------------------------------------------------------------------------
rng = np.random.default_rng(11)
engine = model.Engine(0x00400000)
x_next = rng.integers(-32, 32, 36)
engine.prime(x_next)
for index in range(1500):
    x, x_next = x_next, rng.integers(-32, 32, 36)
    engine.update(x, rng.integers(-128, 128, 2), x_next, 6 + index % 7)
    if not engine.symmetric():
        failures.append(f"P lost symmetry at update {index + 1}")
        break
check("long run flags", engine.flags, 0)
check("long run ties seen", min(engine.counter.ties[name] for name in ("P", "forget")) > 0, True)

# ----------------------------------------------------------------------------
# Delta bound
# ----------------------------------------------------------------------------
# Random full-scale decisions (-1 or 31/32 on every tap) from P = 0.25 I, the
# largest delta that the register accepts, must keep u and g inside Q1.17 at
# every m. The same streams from 0.35 I must saturate u at m = 6, so the
# bound is needed.
def largest_u(P0, m, seed, windows=150):
    stream = np.random.default_rng(seed)
    engine = model.Engine(model.DELTA_MAX)
    engine.P = np.diag(np.full(model.TAPS, P0, dtype=np.int64))
    xs = stream.choice([-32, 31], size=(windows + 1, model.TAPS))
    engine.prime(xs[0])
    largest = int(np.max(np.abs(engine.U)))
    for index in range(windows):
        engine.update(xs[index], [0, 0], xs[index + 1], m)
        largest = max(largest, int(np.max(np.abs(engine.U))))
    return largest, engine.flags


ratios = {}
for m in range(6, 13):
    runs = [largest_u(model.DELTA_MAX, m, seed) for seed in range(40)]
    check(f"delta bound flags at m {m}", [flags for _, flags in runs], [0] * len(runs))
    largest = max(value for value, _ in runs)
    check(f"delta bound u below 0.8 at m {m}", largest < 0.8 * (1 << 17), True)
    ratios[m] = largest / model.DELTA_MAX * (1 << 7)
runs = [largest_u(0x00599999, 6, seed) for seed in range(40)]
check("delta 0.35 saturates u at m 6", any(flags & (1 << model.FLAG_BITS["u"]) for _, flags in runs), True)
print("delta bound: largest u / delta " + ", ".join(f"{ratios[m]:.2f} at m {m}" for m in sorted(ratios)))

# ----------------------------------------------------------------------------
# Inputs that must be rejected
# ----------------------------------------------------------------------------
def rejected(action):
    try:
        action()
    except (ValueError, RuntimeError):
        return True
    return False


check("m 13 rejected", rejected(lambda: model.Engine(1 << 22).update([0] * 36, [0, 0], [0] * 36, 13)), True)
check("delta 0 rejected", rejected(lambda: model.Engine(0)), True)
check("delta above 0.25 rejected", rejected(lambda: model.Engine(model.DELTA_MAX + 1)), True)
check("delta 1.0 rejected", rejected(lambda: model.Engine(1 << 24)), True)
check("delta 0.25 accepted", rejected(lambda: model.Engine(model.DELTA_MAX)), False)
check("decimation 62 rejected", rejected(lambda: model.capture(cycles, 0, 0, 62)), True)
check("changed decimation 66 rejected", rejected(lambda: model.capture(cycles, 0, 0, 64, decimations=[(5, 66)])), True)
check("reversed hold rejected", rejected(lambda: model.capture(cycles, 0, 0, 64, holds=[(9, 8)])), True)

# The symmetry check itself must see one flipped LSB.
engine.P[3, 5] += 1
check("asymmetric P caught", engine.symmetric(), False)

if failures:
    print("\n".join(failures))
    print(f"model self-test: {len(failures)} failed")
    sys.exit(1)
print("model self-test: all checks passed")
