import re
import sys

USAGE = "usage: used_spares.py FINAL_DEF OUT"
SPARE = re.compile(r"spare_[a-z]+_\d\d_(?!tie_)\w+$")
TIE_NET = re.compile(r"spare_[a-z]+_\d\d_(low|high)_\d+$")


def main(path, out):
    # Spare gates and flops with a pin on a net other than a tie net, a
    # supply or the clock.
    used = set()
    spares = set()
    section = None
    with open(path) as file:
        text = file.read()
    for match in re.finditer(r"^\s*- (\S+) (sg13g2_\w+)", text[text.index("COMPONENTS"):text.index("END COMPONENTS")], re.M):
        if SPARE.match(match.group(1)):
            spares.add(match.group(1))
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for block in nets.split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or TIE_NET.match(match.group(1)) or match.group(1).startswith("clknet"):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", block):
            if instance in spares and pin != "CLK":
                used.add(instance)
    if not spares:
        raise SystemExit(f"{path} has no spare cells")
    with open(out, "w") as file:
        file.write("\n".join(sorted(used)) + ("\n" if used else ""))
    print(f"{len(used)} of {len(spares)} spare gates and flops of {path} are wired into the logic: {' '.join(sorted(used))}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(USAGE)
    main(*sys.argv[1:])
