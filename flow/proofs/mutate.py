import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy an RTL file with one expression replaced on a given line.")
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--line", type=int, required=True)
    parser.add_argument("--expect", required=True, help="the whole line as it must read, without indent")
    parser.add_argument("--old", required=True, help="the expression to replace, once on that line")
    parser.add_argument("--new", required=True)
    parser.add_argument("--module", nargs=2, metavar=("OLD", "NEW"), help="rename the module")
    args = parser.parse_args()

    with open(args.source) as file:
        lines = file.read().split("\n")

    # Exact line
    if not 0 < args.line <= len(lines):
        sys.exit(f"{args.source} has no line {args.line}")
    line = lines[args.line - 1]
    if line.strip() != args.expect:
        sys.exit(f"{args.source}:{args.line} reads '{line.strip()}', expected '{args.expect}'")
    if line.count(args.old) != 1:
        sys.exit(f"{args.source}:{args.line}: '{args.old}' occurs {line.count(args.old)} times, expected once")
    lines[args.line - 1] = line.replace(args.old, args.new)

    # Module name
    if args.module:
        header = re.compile(rf"^module\s+{re.escape(args.module[0])}\b")
        found = [number for number, text in enumerate(lines) if header.match(text)]
        if len(found) != 1:
            sys.exit(f"{args.source}: {len(found)} declarations of module {args.module[0]}, expected one")
        lines[found[0]] = header.sub(f"module {args.module[1]}", lines[found[0]])

    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    print(f"{args.out}:{args.line}: {lines[args.line - 1].strip()}")


if __name__ == "__main__":
    main()
