#!/usr/bin/env python3
import re
import sys

from verdict import run, verdict


def read_report(path):
    """Summary and lane boundary paths of one mode and corner."""
    lines = open(path).read().splitlines()
    if not lines or not lines[-1] == "end":
        raise ValueError(f"{path} is cut short")
    head = re.match(r"flat (\w+) (\w+) clocks (\w+)$", lines[0])
    if not head:
        raise ValueError(f"{path} has no heading")
    report = {"mode": head.group(1), "corner": head.group(2), "clocks": head.group(3), "summary": {}, "boundary": [], "worst": [], "sources": [], "unannotated": None}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "summary" and len(words) == 6 and words[2] == "wns" and words[4] == "tns":
            report["summary"][words[1]] = (float(words[3]), float(words[5]))
        elif words[0] == "unannotated" and len(words) >= 2:
            report["unannotated"] = (int(words[1]), words[2:])
        elif words[0] == "source" and len(words) == 4:
            report["sources"].append(" ".join(words[1:]))
        elif words[0] == "path" and words[1] == "worst" and len(words) == 6:
            report["worst"].append((words[2], float(words[3]), words[4], words[5]))
        elif words[0] == "path" and len(words) == 5 and words[4] == "none":
            report["boundary"].append((words[1], words[2], words[3], None, "", ""))
        elif words[0] == "path" and len(words) == 7:
            report["boundary"].append((words[1], words[2], words[3], float(words[4]), words[5], words[6]))
        else:
            raise ValueError(f"{path}: unread line '{line}'")
    if set(report["summary"]) != {"setup", "hold"}:
        raise ValueError(f"{path} lacks a setup or hold summary")
    if report["unannotated"] is None:
        raise ValueError(f"{path} does not say whether every net is annotated")
    if len(report["sources"]) != 2:
        raise ValueError(f"{path} does not name the netlists and parasitics it read")
    if len(report["boundary"]) != 32:
        raise ValueError(f"{path} has {len(report['boundary'])} lane boundary paths, not 32")
    return report


def main(table_path, report_paths):
    faults = []
    reports = []
    for path in report_paths:
        try:
            reports.append(read_report(path))
        except (OSError, ValueError, IndexError) as error:
            faults.append(str(error))
    if faults:
        verdict("flat_timing", faults, "not read")

    # SUMMARY TABLE
    rows = []
    worst = {}
    for report in reports:
        setup, hold = report["summary"]["setup"], report["summary"]["hold"]
        rows.append(f"{report['mode']:6} {report['corner']:5} {setup[0]:8.3f} {setup[1]:10.3f} {hold[0]:8.3f} {hold[1]:10.3f}")
        for check, (wns, _tns) in report["summary"].items():
            if check not in worst or wns < worst[check][0]:
                worst[check] = (wns, f"{report['mode']} {report['corner']}")
            if wns < 0:
                faults.append(f"{check} {wns:+.3f} ns in {report['mode']} at {report['corner']}")
        count, names = report["unannotated"]
        if count:
            faults.append(f"{report['mode']} at {report['corner']}: {count} drivers without parasitics, such as {' '.join(names)}")
        if report["clocks"] != "propagated":
            faults.append(f"{report['mode']} at {report['corner']} is timed on ideal clocks, an estimate")

    # LANE BOUNDARY
    # The worst path of each kind over the four lanes, per mode, corner and check.
    boundary = []
    for report in reports:
        kinds = {}
        for kind, lane, check, slack, start, end in report["boundary"]:
            if slack is None:
                continue
            key = (kind, check)
            if key not in kinds or slack < kinds[key][0]:
                kinds[key] = (slack, lane, start, end)
        for (kind, check), (slack, lane, start, end) in sorted(kinds.items()):
            boundary.append(f"{report['mode']:6} {report['corner']:5} {check:5} {kind:23} {slack:8.3f}  {start} -> {end}")

    worst_paths = []
    for report in reports:
        for check in ("setup", "hold"):
            paths = sorted((path for path in report["worst"] if path[0] == check), key=lambda path: path[1])
            for _check, slack, start, end in paths[:3]:
                worst_paths.append(f"{report['mode']:6} {report['corner']:5} {check:5} {slack:8.3f}  {start} -> {end}")

    with open(table_path, "w") as out:
        out.write(f"{'mode':6} {'corner':5} {'setup WNS':>8} {'setup TNS':>10} {'hold WNS':>8} {'hold TNS':>10}\n")
        out.write("\n".join(rows) + "\n\nworst lane boundary paths\n")
        out.write("\n".join(boundary) + "\n\nworst paths\n")
        out.write("\n".join(worst_paths) + "\n\nnetlists and parasitics\n")
        out.write("\n".join(sorted({f"{r['corner']:5} {source}" for r in reports for source in r["sources"]})) + "\n")
    print(open(table_path).read(), end="")

    figure = ", ".join(f"{check} {wns:+.3f} ns ({where})" for check, (wns, where) in sorted(worst.items(), reverse=True))
    verdict("flat_timing", faults, figure)


if __name__ == "__main__":
    run("flat_timing", main, sys.argv[1], sys.argv[2:])
