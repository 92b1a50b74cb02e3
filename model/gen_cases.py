#!/usr/bin/env python3
import argparse
import math
import random
from pathlib import Path

import sad_model as model

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
MARGIN = 400            # texture samples kept on each side of a line
LIMIT_WRITTEN = 0x20


# TEXTURE

def bandpass_kernel(frequency, length):
    """Hann-windowed cosine, integer taps."""
    taps = []
    for k in range(length):
        window = 0.5 - 0.5 * math.cos(2 * math.pi * (k + 1) / (length + 1))
        phase = 2 * math.pi * frequency * (k - (length - 1) / 2)
        taps.append(round(1024 * window * math.cos(phase)))
    return taps


def texture(rng, samples, frequency=0.15, amplitude=1200, taps=25):
    """Band-limited noise, 12-bit, with MARGIN extra samples at both ends."""
    kernel = bandpass_kernel(frequency, taps)
    total = samples + 2 * MARGIN
    noise = [rng.randint(-1024, 1024) for _ in range(total + taps)]
    filtered = [sum(h * noise[i + k] for k, h in enumerate(kernel)) for i in range(total)]
    peak = max(1, max(abs(v) for v in filtered))
    return [model.clamp(v * amplitude // peak, -2048, 2047) for v in filtered]


def sample_at(base, position):
    """Linear interpolation at position (1/256 sample), rounded half up."""
    index = position >> 8
    weight = position & 255
    value = base[index] + (((base[index + 1] - base[index]) * weight + 128) >> 8)
    return model.clamp(value, -2048, 2047)


def make_pair(base, samples, shift):
    """Reference and tracking lines, tracking[z] = reference at z + shift(z).

    shift(z) is in 1/256 sample.
    """
    reference = base[MARGIN:MARGIN + samples]
    tracking = [sample_at(base, (MARGIN + z) * 256 + shift(z)) for z in range(samples)]
    return reference, tracking


# DISPLACEMENT FIELDS

def constant_shift(value):
    return lambda z: round(value * 256)


def smooth_shift(samples, offset, rise, bow):
    """offset + rise*z/N + bow*4z(N-z)/N^2, all in 1/256 sample."""
    def shift(z):
        return offset + rise * z // samples + bow * 4 * z * (samples - z) // (samples * samples)
    return shift


# CASES

def case_workload(rng):
    lines = []
    for _ in range(12):
        samples = 1024
        base = texture(rng, samples, frequency=rng.choice([0.12, 0.15, 0.2]))
        shift = smooth_shift(samples,
                             offset=rng.randint(-512, 512),
                             rise=rng.randint(-768, 1536),
                             bow=rng.randint(-384, 384))
        lines.append((make_pair(base, samples, shift), LIMIT_WRITTEN))
    return lines


def case_flat(rng):
    samples = 1024
    lines = []

    zero = [0] * samples
    lines.append(((zero, zero), LIMIT_WRITTEN))

    # Every SAD is 236,800, so the SAD field saturates.
    lines.append((([1800] * samples, [-1900] * samples), LIMIT_WRITTEN))

    # Flat texture from 380 to 700, so at a center of 20 depths 23 to 38 see
    # only flat data in both the kernel and the window.
    base = texture(rng, samples)
    for i in range(MARGIN + 380, MARGIN + 700):
        base[i] = 300
    lines.append((make_pair(base, samples, constant_shift(20)), LIMIT_WRITTEN))

    # Alternating samples at a shift of one, with the center held at 0 by a
    # limit of 0: lags -1 and +1 tie at every depth.
    alternating = [500 if z % 2 == 0 else -500 for z in range(samples + 1)]
    lines.append(((alternating[:samples], alternating[1:]), 0x00))
    return lines


def case_shift(rng):
    lines = []
    for value in (7, -5, 3.5, -2.25, 0.5, -6.75):
        base = texture(rng, 1024)
        lines.append((make_pair(base, 1024, constant_shift(value)), LIMIT_WRITTEN))
    return lines


def case_limit(rng):
    # A smooth texture keeps these steep ramps trackable. The first depth
    # searches lags 0 to 15 only, so a rising ramp may start at 14 and a
    # falling one must start at 0.
    lines = []
    for start, slope, written in ((14, 44, 0x7F), (14, 40, 0x7F), (0, -44, 0x7F), (14, 44, 0x50)):
        base = texture(rng, 1024, frequency=0.0, taps=21)
        shift = lambda z, start=start, slope=slope: 256 * start + slope * z
        lines.append((make_pair(base, 1024, shift), written))
    return lines


def case_lengths(rng):
    lines = []
    for beats in (100, 10, 32, 31, 33, 300, 256):
        samples = 4 * beats
        base = texture(rng, samples)
        lines.append((make_pair(base, samples, constant_shift(2.5)), LIMIT_WRITTEN))
    return lines


def case_random(rng):
    lines = []
    for _ in range(16):
        samples = 4 * rng.randint(32, 256)
        base = texture(rng, samples,
                       frequency=rng.uniform(0.05, 0.3),
                       amplitude=rng.randint(64, 2047))
        shift = smooth_shift(samples,
                             offset=rng.randint(-2048, 2048),
                             rise=rng.randint(-1536, 1536),
                             bow=rng.randint(-768, 768))
        written = rng.choice([0x20, 0x20, 0x20, 0x00, 0x05, 0x40, 0x64, 0x7F])
        lines.append((make_pair(base, samples, shift), written))
    return lines


def case_lags17(rng):
    lines = []
    for value in (3.5, -5):
        base = texture(rng, 1024)
        lines.append((make_pair(base, 1024, constant_shift(value)), LIMIT_WRITTEN))
    for start, slope in ((14, 44), (0, -44)):
        base = texture(rng, 1024, frequency=0.0, taps=21)
        shift = lambda z, start=start, slope=slope: 256 * start + slope * z
        lines.append((make_pair(base, 1024, shift), 0x7F))
    return lines


# name: (generator, seed, LANE_LAGS)
CASES = {
    "workload": (case_workload, 1, model.LANE_LAGS),
    "flat": (case_flat, 2, model.LANE_LAGS),
    "shift": (case_shift, 3, model.LANE_LAGS),
    "limit": (case_limit, 4, model.LANE_LAGS),
    "lengths": (case_lengths, 5, model.LANE_LAGS),
    "random": (case_random, 6, model.LANE_LAGS),
    "lags17": (case_lags17, 8, 17),
}


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        handle.write(f"{len(words):08X}\n")
        for word in words:
            handle.write(f"{word:0{digits}X}\n")


def build_case(name):
    function, seed, lags = CASES[name]
    lines = function(random.Random(seed))
    stream = []
    written = []
    for (reference, tracking), limit in lines:
        stream.extend(model.line_to_beats(reference, tracking))
        written.append(limit)
    return stream, written, model.run_tracker(stream, written, lags)


def write_case(folder, stream, written, output):
    folder.mkdir(parents=True, exist_ok=True)
    write_hex(folder / "beats.hex", [(int(last) << 96) | data for data, last in stream], 25)
    write_hex(folder / "limits.hex", written, 2)
    write_hex(folder / "results.hex", [(int(last) << 32) | data for data, last in output.results], 9)
    for lane in range(model.LANES):
        write_hex(folder / f"lane{lane}.hex", [r.word() for r in output.lane_results[lane]], 17)
        loads = [(limit << 100) | (int(last) << 96) | data
                 for limit, last, data in output.lane_loads[lane]]
        write_hex(folder / f"load{lane}.hex", loads, 27)
    counters = output.counters
    write_hex(folder / "counters.hex",
              [counters[k] for k in ("LINES_IN", "LINES_OUT", "RESULTS", "ERRORS")], 8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()

    for name in args.cases:
        stream, written, output = build_case(name)
        write_case(args.out / name, stream, written, output)
        print(f"{name}: {len(stream)} beats, {len(written)} lines, {len(output.results)} results")


if __name__ == "__main__":
    main()
