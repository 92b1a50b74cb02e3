import argparse
import concurrent.futures
import re
import shutil
import subprocess
import sys
from pathlib import Path

REGS_PERIODS = ("6.0", "6.666", "7.0", "7.5")
RUN_PERIODS = ("6.666", "7.5")
FAULT_PERIODS = ("6.666", "7.5")

# SEEDED FAULTS
# Each replaces the INT_STATUS update of ahb_regs.sv.
STATUS_UPDATE = "  assign int_status_next  = (int_status & ~int_status_clear) | mirror_events;\n"
FAULTS = {
    "clear_wins_tie": "  assign int_status_next  = (int_status | mirror_events) & ~int_status_clear;\n",
    "clear_one_edge_late": """  logic [$bits(int_status_clear)-1:0] clear_late;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      clear_late <= '0;
    else
      clear_late <= int_status_clear;

  assign int_status_next  = (int_status & ~clear_late) | mirror_events;
""",
    "event_dropped_in_clear":
        "  assign int_status_next  = (int_status & ~int_status_clear) | (int_status_write ? '0 : mirror_events);\n",
}


def run_command(command, cwd, log):
    with open(log, "w") as out:
        return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT).returncode


def bench_copy(source, destination, fault=None):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for part in ("rtl", "tb", "tests/cases"):
        if not (source / part).is_dir():
            sys.exit(f"{source / part} is missing")
        shutil.copytree(source / part, destination / part)
    if fault is None:
        return
    regs = destination / "rtl/top/ahb_regs.sv"
    text = regs.read_text()
    if text.count(STATUS_UPDATE) != 1:
        sys.exit(f"{regs}: the INT_STATUS update to replace is not there exactly once")
    regs.write_text(text.replace(STATUS_UPDATE, FAULTS[fault]))


def build(root):
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", "2", "--top-module", "sad_tb",
               "--Mdir", "obj", "-o", "sad_tb", "-f", "tb/sad_tb.f"]
    return run_command(command, root, root / "build.log") == 0


def run_names(root):
    lines = [line.strip() for line in (root / "tb/runs.txt").read_text().splitlines() if line.strip()]
    return [(re.sub(r" \+", ",", line.lstrip("+")), line.split()) for line in lines]


def simulate(root, name, plusargs, period):
    log = root / f"{name}.{period}.log"
    status = run_command(["timeout", "120", "obj/sad_tb"] + plusargs + [f"+period_ns={period}"], root, log)
    text = log.read_text(errors="replace").splitlines()
    printed = [line for line in text if not line.startswith("- ")]
    failures = [line for line in printed if line.startswith("BENCH FAIL")]
    verdict = "PASS" if status == 0 and printed and printed[-1] == "BENCH PASS" and not failures else "FAIL"
    summary = [line.split(": ", 1)[1] for line in printed if line.startswith("W1C race:") and "trials," in line]
    return verdict, failures, summary, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path)
    parser.add_argument("--own", type=Path, required=True, help="tree with rtl, tb and tests/cases")
    parser.add_argument("--eco1", type=Path, required=True, help="patched copy of the first ECO")
    parser.add_argument("--jobs", type=int, default=8)
    args = parser.parse_args()
    root = args.root.resolve()
    root.mkdir(parents=True, exist_ok=True)

    # COPIES
    sources = {"own": args.own.resolve(), "eco1": args.eco1.resolve()}
    benches = {}
    for bench, source in sources.items():
        benches[bench] = root / bench
        bench_copy(source, benches[bench])
        for fault in FAULTS:
            benches[f"fault/{bench}/{fault}"] = root / "faults" / bench / fault
            bench_copy(source, benches[f"fault/{bench}/{fault}"], fault)

    # BUILDS
    with concurrent.futures.ThreadPoolExecutor(max(1, args.jobs // 2)) as pool:
        built = dict(zip(benches, pool.map(build, benches.values())))
    for key, ok in built.items():
        if not ok:
            print(f"{key}: bench build failed, see {benches[key] / 'build.log'}")

    # RUNS
    jobs = []
    for key, bench in benches.items():
        if not built[key]:
            continue
        for name, plusargs in run_names(bench):
            regs = name.startswith("test=regs")
            if key.startswith("fault/"):
                expected = {period: "FAIL" for period in FAULT_PERIODS} if regs else {}
            else:
                expected = {period: "PASS" for period in (REGS_PERIODS if regs else RUN_PERIODS)}
            for period, verdict in expected.items():
                jobs.append((key, bench, name, plusargs, period, verdict))

    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda job: simulate(job[1], job[2], job[3], job[4]), jobs))

    # TABLE
    # A seeded fault counts as killed only by a failure of the W1C trials.
    rows = []
    unexpected = [key for key, ok in built.items() if not ok]
    for (key, bench, name, plusargs, period, expected), (verdict, failures, summary, log) in zip(jobs, results):
        note = "; ".join(summary)
        if key.startswith("fault/"):
            race = [line for line in failures if "W1C race" in line]
            events = sorted({event for event in ("line_error", "sad_high") for line in race if event in line})
            note = f"{', '.join(events)} trials, first: {race[0]}" if race else (failures[0] if failures else "not killed")
            if not race:
                verdict = f"{verdict} (not by the W1C trials)"
        elif verdict == "FAIL" and failures:
            note = f"{len(failures) - 1} failures, first: {failures[0]}"
        ok = verdict == expected
        if not ok:
            unexpected.append(f"{key} {name} {period}")
        rows.append(f"{key:40} {name:36} {period:>6}  {verdict:5} {expected:5} {'ok' if ok else 'UNEXPECTED'}  {note}")
    table = "\n".join(rows) + "\n"
    (root / "matrix.txt").write_text(table)
    print(table, end="")
    if unexpected or not rows:
        print(f"bench periods: {len(unexpected)} unexpected of {len(rows)} runs" if rows else "bench periods: no runs")
        return 1
    print(f"bench periods: all {len(rows)} runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
