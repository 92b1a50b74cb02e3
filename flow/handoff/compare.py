import sys

USAGE = "usage: compare.py REPORT MODE CORNER DERATES FLAT MODEL [MODE CORNER DERATES FLAT MODEL ...]"

# A row fails where the model's slack is more than OPTIMISM above flat
# timing's, for the group's worst path or for any one port of the group.
# Pessimism passes and is reported.
OPTIMISM = 0.010
GROUPS = {"rf": "RF stream", "iq": "IQ bus", "disp": "displacement stream", "ahb": "AHB",
          "scan": "scan", "reset": "reset and interrupt"}


def read(path):
    rows = {}
    ports = {}
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["slack"] and len(words) >= 5:
                key = tuple(words[1:4])
                if key[0] not in GROUPS:
                    raise ValueError(f"{path}: unknown port group {key[0]}")
                rows[key] = None if words[4] == "none" else float(words[4])
            elif words[:1] == ["port"] and len(words) == 6:
                ports[tuple(words[1:5])] = None if words[5] == "none" else float(words[5])
            elif words[:1] == ["end"]:
                ended = True
            elif words[:1] != ["reference"]:
                raise ValueError(f"{path}: unreadable line: {line.strip()}")
    if not ended:
        raise ValueError(f"{path}: the session did not finish")
    if not rows or not ports:
        raise ValueError(f"{path}: no port group or no port")
    return rows, ports


def worst_port(flat, model, key):
    """The port of a group that reads most optimistic, and any port with a path in one session only."""
    worst, alone = None, []
    for port_key in flat:
        if port_key[:3] != key:
            continue
        if (flat[port_key] is None) != (model[port_key] is None):
            alone.append(port_key[3])
        elif flat[port_key] is not None:
            gap = model[port_key] - flat[port_key]
            if worst is None or gap > worst[0]:
                worst = (gap, port_key[3])
    return worst, alone


def main(report, *runs):
    if not runs or len(runs) % 5:
        sys.exit(USAGE)
    lines = [f"{'group':<22}{'ports':<7}{'mode':<7}{'corner':<8}{'derates':<9}{'check':<7}"
             f"{'flat':>9}{'model':>9}{'gap':>9}{'port gap':>10}  verdict"]
    failed = 0
    gaps = []
    ports = []
    for mode, corner, derates, flat_path, model_path in zip(*(runs[index::5] for index in range(5))):
        if derates not in ("on", "off"):
            raise ValueError(f"derates {derates}, not on or off")
        (flat, flat_ports), (model, model_ports) = read(flat_path), read(model_path)
        if set(flat) != set(model) or set(flat_ports) != set(model_ports):
            raise ValueError(f"{mode} {corner} {derates}: the sessions judged different groups or ports")
        for key in sorted(flat, key=lambda key: (list(GROUPS).index(key[0]), key[1], key[2] == "hold")):
            group, way, check = key
            head = f"{GROUPS[group]:<22}{way:<7}{mode:<7}{corner:<8}{derates:<9}{check:<7}"
            port, alone = worst_port(flat_ports, model_ports, key)
            if alone:
                failed += 1
                lines.append(f"{head}{'-':>9}{'-':>9}{'-':>9}{'-':>10}  FAIL path in one only at {alone[0]}")
                continue
            if flat[key] is None or model[key] is None:
                verdict = "no path in either" if flat[key] == model[key] else "FAIL path in one only"
                failed += verdict.startswith("FAIL")
                lines.append(f"{head}{'-':>9}{'-':>9}{'-':>9}{'-':>10}  {verdict}")
                continue
            gap = model[key] - flat[key]
            where = f"{GROUPS[group]} {way} {check}, {mode} {corner} derates {derates}"
            gaps.append((gap, where))
            ports.append((port[0], f"{port[1]} {check}, {mode} {corner} derates {derates}"))
            if gap > OPTIMISM:
                verdict = "FAIL optimistic"
            elif port[0] > OPTIMISM:
                verdict = f"FAIL optimistic at {port[1]}"
            elif gap < -OPTIMISM:
                verdict = "pessimistic"
            else:
                verdict = "within"
            failed += verdict.startswith("FAIL")
            lines.append(f"{head}{flat[key]:>+9.3f}{model[key]:>+9.3f}{gap:>+9.3f}{port[0]:>+10.3f}  {verdict}")
    if not gaps:
        raise ValueError("no row with a path in both sessions")
    most, most_row = max(gaps)
    least, least_row = min(gaps)
    port_most, port_row = max(ports)
    lines.append(f"{len(lines) - 1} rows; model minus flat slack from {least:+.4f} ns ({least_row}) "
                 f"to {most:+.4f} ns ({most_row}); at one port at most {port_most:+.4f} ns ({port_row}); "
                 f"optimism over {OPTIMISM:.3f} ns fails; {failed} rows failed")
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
