# ============================================================================
# pacing.py: window pacing of the vectors for another lane count
# ============================================================================

import cid_model as model

LANE_COUNTS = (3, 4, 6, 12)

# The queue holds 64 windows. At the RTL's own interval the estimate below
# gave exactly the drops that the unpaced vectors met at three and four
# lanes. Pacing holds it to 60 at the bound's interval, which is longer.
QUEUE_LIMIT = 60

# Runs that pacing must leave as they are, with the reason
OVERRUNS = {"overflow": "fills the queue on purpose, and its kernels do not depend on which windows are dropped"}
STREAM_EVENTS = {"init_restart": "its last event falls at a stream cycle, which a new pace would move"}

# The run whose interval is measured gets windows at least as fast as a
# pass, so that the engine never waits for one and the interval is its own.
MEASURING = "workload"


def pass_cycles(lanes):
    return 648 // lanes


def bound_cycles(lanes):
    """The specification's longest update interval, 1,296/(2 lanes) + 42."""
    return 648 // lanes + 42


# ----------------------------------------------------------------------------
# Queue estimate
# ----------------------------------------------------------------------------
def queue_peak(arrivals, interval):
    """Most windows queued when the engine takes one every interval cycles."""
    taken = []
    for arrival in arrivals:
        taken.append(arrival if not taken else max(arrival, taken[-1] + interval))
    peak, gone = 0, 0
    for count, arrival in enumerate(arrivals, 1):
        while gone < count and taken[gone] <= arrival:
            gone += 1
        peak = max(peak, count - gone)
    return peak


# ----------------------------------------------------------------------------
# Stream layouts
# ----------------------------------------------------------------------------
def valid(word):
    return bool(word >> 136 & 1)


def read_cycles(skews):
    """Stream cycles that a window reads, its own cycle included."""
    return (max(11, *skews) + 4) // 4


def redecimate(cycles, skews, decimation, step):
    """The windows of a gap-free stream, step cycles apart.

    Each window keeps the cycles that it reads. The unread cycles before it
    are cut short, or repeated to lengthen the stretch.
    """
    ends = [index for index, _, _ in model.capture(cycles, *skews, decimation)]
    keep = read_cycles(skews)
    laid = cycles[:ends[0] + 1]
    for previous, end in zip(ends, ends[1:]):
        unread = cycles[previous + 1:end - keep + 1]
        if step < keep or (step > keep and not unread):
            raise ValueError(f"windows cannot be laid {step} cycles apart")
        laid += [unread[index % len(unread)] for index in range(step - keep)]
        laid += cycles[end - keep + 1:end + 1]
    return laid + cycles[ends[-1] + 1:]


def spread(cycles, ends, extra):
    """The stream with extra idle cycles in the gap before each later window."""
    laid, start = [], 0
    for previous, end in zip(ends, ends[1:]):
        gaps = [index for index in range(previous + 1, end) if not valid(cycles[index])]
        if not gaps:
            raise ValueError("two windows share a stretch of valid cycles")
        laid += cycles[start:gaps[-1] + 1] + [cycles[gaps[-1]]] * extra
        start = gaps[-1] + 1
    return laid + cycles[start:]


# ----------------------------------------------------------------------------
# One experiment
# ----------------------------------------------------------------------------
def pace_experiment(cycles, skews, decimation, lanes, measuring):
    """New cycles, decimation and a note, or None where the pace can stay."""
    windows = model.capture(cycles, *skews, decimation)
    if len(windows) < 2:
        return None
    ends = [index for index, _, _ in windows]
    interval = bound_cycles(lanes)
    gap_free = all(valid(word) for word in cycles)
    step = decimation // 4

    def fits(arrivals):
        return queue_peak(arrivals, interval) <= QUEUE_LIMIT

    if gap_free:
        def arrivals(new_step):
            return [ends[0] + index * new_step for index in range(len(ends))]
        new_step = step
        if measuring and new_step > pass_cycles(lanes):
            new_step = pass_cycles(lanes)
            if not fits(arrivals(new_step)):
                raise ValueError(f"windows every {new_step} cycles overrun the queue at {lanes} lanes")
        while not fits(arrivals(new_step)):
            new_step += 1
        if new_step == step:
            return None
        laid = redecimate(cycles, skews, decimation, new_step)
        note = f"decimation {4 * new_step} in place of {decimation}"
        decimation = 4 * new_step
    else:
        if measuring and ends[1] - ends[0] > pass_cycles(lanes):
            raise ValueError("the measuring run's windows are split by gaps, so they cannot come faster")
        extra = 0
        while not fits([end + index * extra for index, end in enumerate(ends)]):
            extra += 1
        if extra == 0:
            return None
        laid = spread(cycles, ends, extra)
        note = f"{extra} more idle cycles before each window"

    relaid = model.capture(laid, *skews, decimation)
    if [(x, d) for _, x, d in relaid] != [(x, d) for _, x, d in windows]:
        raise AssertionError("paced windows differ from the originals")
    return laid, decimation, note


# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
def pace(case, lanes, fields):
    """Re-lays the run's stream for a lane count; True if anything changed.

    The windows, and so every kernel, stay as they are. Only the stream
    cycles between windows and the decimation that spaces them change.
    """
    if lanes not in LANE_COUNTS:
        raise ValueError(f"{lanes} lanes, the design takes {LANE_COUNTS}")
    if case.name in OVERRUNS:
        return False
    column = {name: index for index, name in enumerate(fields)}
    order = sorted(range(len(case.experiments)), key=lambda index: case.experiments[index][column["FIRST"]])
    stream, changed, expected = [], False, 0
    for index in order:
        experiment = case.experiments[index]
        first, count = experiment[column["FIRST"]], experiment[column["CYCLES"]]
        if first != expected:
            raise ValueError(f"{case.name}: experiment {index} does not follow the one before it in the stream")
        expected = first + count
        cycles = case.stream[first:first + count]
        skew = experiment[column["SKEW"]]
        if index in case.arrivals:
            # holds and setting changes that the stream alone does not show
            if queue_peak(case.arrivals[index], bound_cycles(lanes)) > QUEUE_LIMIT:
                raise ValueError(f"{case.name} experiment {index} overruns the queue at {lanes} lanes")
            paced = None
        else:
            paced = pace_experiment(cycles, (skew & 0xFF, skew >> 8 & 0xFF), experiment[column["DECIM"]], lanes,
                                    case.name == MEASURING)
        if paced is not None:
            if case.name in STREAM_EVENTS:
                raise ValueError(f"{case.name} needs pacing at {lanes} lanes, but {STREAM_EVENTS[case.name]}")
            if index in case.fixed:
                raise ValueError(f"{case.name} experiment {index} needs pacing at {lanes} lanes, but {case.fixed[index]}")
            cycles, experiment[column["DECIM"]], note = paced
            case.notes.append(f"paced for {lanes} lanes: experiment {index}, {note}")
            changed = True
        experiment[column["FIRST"]], experiment[column["CYCLES"]] = len(stream), len(cycles)
        stream += cycles
    if expected != len(case.stream):
        raise ValueError(f"{case.name}: the stream holds cycles of no experiment")
    case.stream = stream
    return changed
