import sys

USAGE = "usage: compare.py REPORT CORNER DERATES FLAT MODEL [CORNER DERATES FLAT MODEL ...]"

# TOLERANCES
# Without derates every row must lie within EXACT of flat timing. With them a
# row within TOLERANCE passes, and a larger gap passes only under LIMIT and
# with the sign of its side's cause. An input's setup and hold checks in the
# model carry none of the derates that flat timing puts on the data path and
# the clock tree, so the model reads optimistic there. At an output, flat
# timing credits the clock path that the launching register shares with the
# reference pin, which no arc of the model can carry, so the model reads
# pessimistic.
EXACT = 0.02
TOLERANCE = 0.05
LIMIT = 0.4
GROUPS = {"rf": "RF stream", "iq": "IQ bus", "disp": "displacement stream", "ahb": "AHB",
          "scan": "scan", "reset": "reset and interrupt"}
CAUSES = {"in": (1, "no derate in the model's checks"), "out": (-1, "reconvergence credit in flat timing")}


def read(path):
    rows = {}
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["slack"] and len(words) >= 5:
                key = tuple(words[1:4])
                rows[key] = None if words[4] == "none" else float(words[4])
            elif words[:1] == ["end"]:
                ended = True
            elif words[:1] != ["reference"]:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: the session did not finish")
    return rows


def main(report, *runs):
    if not runs or len(runs) % 4:
        sys.exit(USAGE)
    lines = [f"{'group':<22}{'ports':<7}{'corner':<8}{'derates':<9}{'check':<7}{'flat':>9}{'model':>9}{'gap':>9}  verdict"]
    failed = 0
    for corner, derates, flat_path, model_path in zip(runs[0::4], runs[1::4], runs[2::4], runs[3::4]):
        if derates not in ("on", "off"):
            raise ValueError(f"derates {derates}, not on or off")
        flat, model = read(flat_path), read(model_path)
        if set(flat) != set(model):
            raise ValueError(f"{corner}: the sessions judged different groups")
        for key in sorted(flat, key=lambda key: (list(GROUPS).index(key[0]), key[1], key[2] == "hold")):
            group, way, check = key
            if flat[key] is None or model[key] is None:
                verdict = "no path in either" if flat[key] == model[key] else "FAIL path in one only"
                failed += verdict.startswith("FAIL")
                lines.append(f"{GROUPS[group]:<22}{way:<7}{corner:<8}{derates:<9}{check:<7}"
                             f"{'-':>9}{'-':>9}{'-':>9}  {verdict}")
                continue
            gap = model[key] - flat[key]
            sign, cause = CAUSES[way]
            if derates == "off":
                verdict = "exact" if abs(gap) <= EXACT else "FAIL model differs"
            elif abs(gap) <= TOLERANCE:
                verdict = "within tolerance"
            elif gap * sign > 0 and abs(gap) <= LIMIT:
                verdict = f"gap: {cause}"
            else:
                verdict = "FAIL unexplained gap"
            failed += verdict.startswith("FAIL")
            lines.append(f"{GROUPS[group]:<22}{way:<7}{corner:<8}{derates:<9}{check:<7}"
                         f"{flat[key]:>+9.3f}{model[key]:>+9.3f}{gap:>+9.3f}  {verdict}")
    lines.append(f"without derates within {EXACT:.3f} ns; with them tolerance {TOLERANCE:.3f} ns and explained gaps "
                 f"up to {LIMIT:.3f} ns; {failed} rows failed")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        sys.exit(USAGE)
    try:
        sys.exit(main(*sys.argv[1:]))
    except (OSError, ValueError) as error:
        print(f"model against flat timing: {error}")
        sys.exit(1)
