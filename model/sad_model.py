from dataclasses import dataclass, field

# CONSTANTS
LANES = 4
LANE_LAGS = 17
SAMPLE_BITS = 12
SAMPLES_PER_BEAT = 4
MIN_BEATS = 32
MAX_BEATS = 256
KERNEL = 64
STEP = 16
SAD_BITS = 18
SAD_NONE = (1 << SAD_BITS) - 1  # neighbour field at an edge
LIMIT_MAX = 119
LIMIT_RESET = 32
SAD_OUT_MAX = 65535


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


# BEATS

def pack_beat(reference, tracking):
    data = 0
    for i, sample in enumerate(reference):
        data |= (sample & 0xFFF) << (12 * i)
    for i, sample in enumerate(tracking):
        data |= (sample & 0xFFF) << (48 + 12 * i)
    return data


def unpack_beat(data):
    reference = [to_signed(data >> (12 * i), 12) for i in range(4)]
    tracking = [to_signed(data >> (48 + 12 * i), 12) for i in range(4)]
    return reference, tracking


def line_to_beats(reference, tracking):
    """Pack two equal-length sample lists into (rf_data, rf_last) beats."""
    assert len(reference) == len(tracking) and len(reference) % 4 == 0
    beats = []
    count = len(reference) // 4
    for b in range(count):
        data = pack_beat(reference[4 * b:4 * b + 4], tracking[4 * b:4 * b + 4])
        beats.append((data, b == count - 1))
    return beats


def beats_to_samples(beats):
    reference = []
    tracking = []
    for data, _ in beats:
        ref4, track4 = unpack_beat(data)
        reference.extend(ref4)
        tracking.extend(track4)
    return reference, tracking


# CONFIGURATION

def stored_limit(written):
    """CTRL.center_limit as stored and read back after a write."""
    return min(written & 0x7F, LIMIT_MAX)


# INGRESS

@dataclass
class InputLine:
    index: int                  # position in the input stream
    beats: list                 # (rf_data, rf_last) as received
    limit: int                  # stored CTRL.center_limit for this line
    lane: int = 0
    accepted: bool = False      # given a lane turn and processed
    error: str = ""             # "short", "long" or ""
    forwarded: list = field(default_factory=list)   # (ld_data, ld_last)


def split_lines(stream):
    lines = []
    current = []
    for data, last in stream:
        current.append((data, bool(last)))
        if last:
            lines.append(current)
            current = []
    if current:
        raise ValueError("stream ends without rf_last")
    return lines


def ingress(stream, written_limits):
    """Steer lines to lanes by rf_ingress's rules."""
    raw_lines = split_lines(stream)
    if len(written_limits) != len(raw_lines):
        raise ValueError("one limit per input line expected")

    lines = []
    turn = 0
    for index, (beats, written) in enumerate(zip(raw_lines, written_limits)):
        line = InputLine(index, beats, stored_limit(written))
        line.lane = turn
        line.forwarded = beats[:MAX_BEATS]
        if len(beats) > MAX_BEATS:
            line.forwarded[-1] = (line.forwarded[-1][0], True)
        if len(beats) < MIN_BEATS:
            line.error = "short"
        else:
            line.accepted = True
            if len(beats) > MAX_BEATS:
                line.error = "long"
            turn = (turn + 1) % LANES
        lines.append(line)
    return lines


# DEPTH SEARCH

def depth_count(samples):
    return (samples - KERNEL) // STEP + 1


def window_start(position, center, samples, lags=LANE_LAGS):
    window = KERNEL + lags - 1
    return clamp(position + center - lags // 2, 0, samples - window)


def depth_sads(reference, tracking, position, start, lags=LANE_LAGS):
    kernel = tracking[position:position + KERNEL]
    sads = []
    for j in range(lags):
        segment = reference[start + j:start + j + KERNEL]
        sads.append(sum(abs(t - r) for t, r in zip(kernel, segment)))
    return sads


def pick_minimum(sads, start, position, center):
    """Index of the winning lag.

    Smallest SAD first, then the displacement nearest the current center,
    then the lower displacement.
    """
    def key(j):
        displacement = start + j - position
        return (sads[j], abs(displacement - center), displacement)
    return min(range(len(sads)), key=key)


def next_center(lag, limit):
    return clamp(lag, -limit, limit)


@dataclass
class LaneResult:
    sad_next: int
    sad_min: int
    sad_prev: int
    lag: int
    edge: bool
    last: bool

    def res_data(self):
        return ((self.sad_next << 46) | (self.sad_min << 28) | (self.sad_prev << 10)
                | ((self.lag & 0x1FF) << 1) | int(self.edge))

    def word(self):
        return (int(self.last) << 64) | self.res_data()


def search_line(reference, tracking, limit, lags=LANE_LAGS):
    samples = len(reference)
    depths = depth_count(samples)
    center = 0
    results = []
    for d in range(depths):
        position = STEP * d
        start = window_start(position, center, samples, lags)
        sads = depth_sads(reference, tracking, position, start, lags)
        j = pick_minimum(sads, start, position, center)
        lag = start + j - position
        results.append(LaneResult(
            sad_next=sads[j + 1] if j < lags - 1 else SAD_NONE,
            sad_min=sads[j],
            sad_prev=sads[j - 1] if j > 0 else SAD_NONE,
            lag=lag,
            edge=j in (0, lags - 1),
            last=d == depths - 1,
        ))
        center = next_center(lag, limit)
    return results


def lane_line(forwarded, limit, lags=LANE_LAGS):
    """Results of one lane for the beats it was given, [] for a discarded line."""
    if len(forwarded) < MIN_BEATS:
        return []
    reference, tracking = beats_to_samples(forwarded[:MAX_BEATS])
    return search_line(reference, tracking, limit, lags)


# FIT

def fit_fraction(result):
    """Subsample step in 1/256 sample, rounded half away from zero."""
    numerator = result.sad_prev - result.sad_next
    denominator = result.sad_prev + result.sad_next - 2 * result.sad_min
    if result.edge or denominator == 0:
        return 0
    magnitude = (256 * abs(numerator) + denominator) // (2 * denominator)
    return -magnitude if numerator < 0 else magnitude


def disp_data(result):
    displacement = (result.lag * 256 + fit_fraction(result)) & 0xFFFF
    return (displacement << 16) | min(result.sad_min, SAD_OUT_MAX)


def disp_word(result):
    return (int(result.last) << 32) | disp_data(result)


def displacement(word):
    """Signed displacement in samples from a disp_data word."""
    return to_signed(word >> 16, 16) / 256


# TRACKER

@dataclass
class TrackerOutput:
    lines: list
    results: list               # (disp_data, disp_last) in output order
    lane_results: list          # per lane, LaneResult in lane order
    lane_loads: list            # per lane, (limit, ld_last, ld_data)
    counters: dict


def run_tracker(stream, written_limits, lags=LANE_LAGS):
    lines = ingress(stream, written_limits)
    results = []
    lane_results = [[] for _ in range(LANES)]
    lane_loads = [[] for _ in range(LANES)]

    for line in lines:
        for data, last in line.forwarded:
            lane_loads[line.lane].append((line.limit, last, data))
        words = lane_line(line.forwarded, line.limit, lags)
        lane_results[line.lane].extend(words)
        results.extend((disp_data(w), w.last) for w in words)

    accepted = sum(line.accepted for line in lines)
    counters = {
        "LINES_IN": accepted,
        "LINES_OUT": accepted,
        "RESULTS": len(results),
        "ERRORS": sum(bool(line.error) for line in lines),
    }
    return TrackerOutput(lines, results, lane_results, lane_loads, counters)
