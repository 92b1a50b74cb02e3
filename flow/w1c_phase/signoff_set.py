import argparse
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from project_copy import copy_project  # noqa: E402

FUNCTION = ["design", "bench", "coverage", "mutants"]
CONFIGURATIONS = {
    "sad_lane": FUNCTION,
    "sad_top": FUNCTION,
    "sad_lane_compact": FUNCTION,
    "sad_top_compact": FUNCTION,
    "sad_top_eco1": FUNCTION,
    "sad_lane_150mhz": FUNCTION + ["gatesim"],
    "sad_top_150mhz": FUNCTION + ["gatesim"],
}

# INPUTS
# The tops' configurations read the supply sources of their power grid
# stages, the first ECO's reads the patched copy, and the grade's gate-level
# runs need its synthesized and final netlists. Each chain runs in order, and
# the chains side by side.
CHAINS = [
    [["make", "top-pdn"]],
    [["make", "VARIANT=compact", "top-pdn"]],
    [["make", "VARIANT=eco1", "eco1-source"]],
    [["make", "VARIANT=150mhz", "lane-views"], ["make", "VARIANT=150mhz", "top-gds", "grade-designs"]],
]


# The grade's layouts as release 1.3 recorded them, since the patch changes
# no RTL
GRADE_LAYOUTS = {
    "build/150mhz/sad_lane/sad_lane.def": "171cbd1260a87f0e55570b4053141197fa9197bf3a1b49f263dbdf100eeda230",
    "build/150mhz/sad_lane/sad_lane.gds": "2580e8db76fc816501e30eabdb041840c19d8f5d517e17b066200d7696e9f899",
    "build/150mhz/sad_top/9_eco.def": "52bd47983da4e31664040ceeb9842a156d9ae94fd30c31fefc636042921bdb5d",
    "build/150mhz/sad_top/9_eco.gds": "b118fa98f5ec1d2cb2071e92688980fdc0a2c04ae4ea28bffc96585136a08659",
}


def layout_errors(copy):
    errors = []
    for name, expected in GRADE_LAYOUTS.items():
        path = copy / name
        digest = hashlib.sha256(path.read_bytes()).hexdigest() if path.exists() else "missing"
        print(f"{name}: sha256 {digest[:8]}, {'as' if digest == expected else 'NOT as'} release 1.3")
        if digest != expected:
            errors.append(name)
    return errors


def clean_environment():
    drop = ("LANE_BUILD", "TOP_BUILD", "TOP_LANE_VIEWS", "MAKEFLAGS", "MAKELEVEL", "MFLAGS")
    return {key: value for key, value in os.environ.items() if key not in drop}


def run_chain(copy, index, chain):
    log = copy / "logs" / f"inputs_{index}.log"
    with open(log, "w") as out:
        for command in chain:
            out.write("$ " + " ".join(command) + "\n")
            out.flush()
            status = subprocess.run(command + ["--no-print-directory"], cwd=copy, stdout=out,
                                    stderr=subprocess.STDOUT, env=clean_environment()).returncode
            if status != 0:
                return f"{' '.join(command)} failed, see {log}"
    return None


def run_signoff(copy, out_root, name, groups, threads):
    out = out_root / name
    log = copy / "logs" / f"signoff_{name}.log"
    command = ["signoff", "run", f"signoff/{name}.toml", "--only", ",".join(groups), "-j", str(threads),
               "--out", str(out)]
    with open(log, "w") as text:
        subprocess.run(command, cwd=copy, stdout=text, stderr=subprocess.STDOUT, env=clean_environment())
    lines = log.read_text(errors="replace").splitlines()
    verdict = lines[-1] if lines else "no output"
    report = out / "report.json"
    if not report.exists():
        return name, verdict, {group: "no report" for group in groups}, {}
    data = json.loads(report.read_text())
    status = {group: data["checks"].get(group, {}).get("status", "missing") for group in groups}
    figures = {}
    for group in ("coverage", "mutants"):
        for key, figure in data["checks"].get(group, {}).get("figures", {}).items():
            figures[key] = figure.get("value")
    return name, verdict, status, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path)
    parser.add_argument("patch", help="the change to apply, or an empty string for the committed files alone")
    parser.add_argument("--parallel", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layouts-only", action="store_true", help="compare the copy's grade layouts and stop")
    args = parser.parse_args()
    root = args.root.resolve()
    copy = root / "after"
    if args.layouts_only:
        return 1 if layout_errors(copy) else 0

    copy_project(copy, args.patch)
    (copy / "logs").mkdir()

    # The open rows that the change closes name it, and go with it
    if args.patch:
        pending = copy / "tb/pending"
        rows = pending.read_text().splitlines(keepends=True)
        kept = [row for row in rows if Path(args.patch).name not in row]
        pending.write_text("".join(kept))
        print(f"tb/pending: {len(rows) - len(kept)} rows that name {Path(args.patch).name} removed, {len(kept)} kept")

    with concurrent.futures.ThreadPoolExecutor(len(CHAINS)) as pool:
        errors = [e for e in pool.map(lambda item: run_chain(copy, *item), enumerate(CHAINS)) if e]
    if errors:
        print("\n".join(errors))
        return 1

    layouts_moved = layout_errors(copy)

    out_root = root / "runs"
    with concurrent.futures.ThreadPoolExecutor(args.parallel) as pool:
        results = list(pool.map(lambda item: run_signoff(copy, out_root, item[0], item[1], args.threads),
                                CONFIGURATIONS.items()))

    # TABLE
    failed = 0
    rows = []
    for name, verdict, status, figures in results:
        bad = [group for group, state in status.items() if state != "pass"]
        failed += bool(bad)
        groups = " ".join(f"{group}={state}" for group, state in status.items())
        scores = " ".join(f"{key}={value}" for key, value in sorted(figures.items()))
        rows.append(f"{name:18} {groups}\n{'':18} {scores}\n{'':18} {verdict}")
    table = "\n".join(rows) + "\n"
    (root / "signoff.txt").write_text(table)
    print(table, end="")
    print(f"sign-off set: {len(results) - failed} of {len(results)} configurations pass every group")
    return 1 if failed or layouts_moved else 0


if __name__ == "__main__":
    sys.exit(main())
