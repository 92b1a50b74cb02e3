import argparse
import csv
import shutil
import sys
from pathlib import Path

OUTCOMES = ("lives", "bench", "port", "inner", "hold", "gate")


def fail(message):
    sys.exit(f"mutate: {message}")


def read_rows(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    for number, row in enumerate(rows, start=2):
        if None in row.values() or None in row:
            fail(f"{path}:{number}: expected name, file, line, expected, replacement, outcome")
        if row["outcome"] not in OUTCOMES:
            fail(f"{path}:{number}: outcome {row['outcome']} is none of {', '.join(OUTCOMES)}")
        if not row["line"].isdigit():
            fail(f"{path}:{number}: line {row['line']} is not a number")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", type=Path)
    parser.add_argument("name", nargs="?", help="mutant to make; without it, print the names and outcomes")
    parser.add_argument("--base", type=Path, help="copy of the RTL to mutate")
    parser.add_argument("--target", type=Path, help="folder of the mutated copy, made afresh")
    args = parser.parse_args()

    rows = read_rows(args.list)
    if args.name is None:
        seen = {}
        for row in rows:
            if seen.setdefault(row["name"], row["outcome"]) != row["outcome"]:
                fail(f"{args.list}: mutant {row['name']} has two outcomes")
        for name, outcome in seen.items():
            print(name, outcome)
        return

    edits = [row for row in rows if row["name"] == args.name]
    if not edits:
        fail(f"{args.list}: no mutant {args.name}")
    if not args.base or not args.target:
        fail("--base and --target are needed to make a mutant")
    if not (args.base / "tb/sad_tb.f").is_file():
        fail(f"{args.base} is no source copy")

    if args.target.exists():
        shutil.rmtree(args.target)
    shutil.copytree(args.base, args.target, symlinks=True)

    # Each edit must find its text exactly once on its line of the base copy.
    texts = {}
    for row in edits:
        path = args.target / row["file"]
        if row["file"] not in texts:
            if not path.is_file():
                fail(f"mutant {args.name}: no file {row['file']}")
            texts[row["file"]] = path.read_text().split("\n")
        lines = texts[row["file"]]
        index = int(row["line"]) - 1
        if not 0 <= index < len(lines):
            fail(f"mutant {args.name}: {row['file']} has no line {row['line']}")
        count = lines[index].count(row["expected"])
        if count != 1:
            fail(f"mutant {args.name}: {row['file']}:{row['line']} holds '{row['expected']}' {count} times, "
                 f"not once: {lines[index].strip()}")
        lines[index] = lines[index].replace(row["expected"], row["replacement"])
        print(f"mutant {args.name}: {row['file']}:{row['line']}: {lines[index].strip()}")
    for name, lines in texts.items():
        (args.target / name).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
