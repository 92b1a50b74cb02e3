#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import sad_model as model  # noqa: E402


def read_hex(path):
    words = path.read_text().split()
    count = int(words[0], 16)
    values = [int(w, 16) for w in words[1:]]
    if len(values) != count:
        raise SystemExit(f"{path}: {len(values)} words, header says {count}")
    return values


def lane_lines(loads):
    """Split load words into lines as the lane ends them: ld_last or the 256th beat."""
    lines = []
    current = []
    limit = 0
    for word in loads:
        if not current:
            limit = (word >> 100) & 0x7F
        last = bool((word >> 96) & 1)
        current.append((word & ((1 << 96) - 1), last))
        if last or len(current) == model.MAX_BEATS:
            lines.append((current, limit))
            current = []
    if current:
        raise SystemExit("load file ends inside a line")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("load", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("--lags", type=int, default=model.LANE_LAGS)
    args = parser.parse_args()

    words = []
    for beats, limit in lane_lines(read_hex(args.load)):
        words.extend(r.word() for r in model.lane_line(beats, limit, args.lags))
    with open(args.out, "w") as handle:
        handle.write(f"{len(words):08X}\n")
        for word in words:
            handle.write(f"{word:017X}\n")


if __name__ == "__main__":
    main()
