import re
import sys

USAGE = "usage: new_cells.py START_DEF FINAL_DEF OUT"


def components(path):
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*- (\S+) (\S+)", line)
                if match and not match.group(2).startswith("sg13g2_fill"):
                    names.add(match.group(1))
    if not names:
        raise SystemExit(f"{path} holds no components")
    return names


def main(start, final, out):
    added = sorted(components(final) - components(start))
    if not added:
        raise SystemExit(f"{final} adds no cell to {start}")
    with open(out, "w") as file:
        file.write("\n".join(added) + "\n")
    print(f"{len(added)} cells of {final} are not in {start}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(USAGE)
    main(*sys.argv[1:])
