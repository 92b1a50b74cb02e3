import argparse
import csv
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from verdict import run, verdict  # noqa: E402

NAME = "mbist_fault_mutants"
OUTCOMES = ("killed", "lives")
COLUMNS = ["name", "file", "line", "expect", "old", "new", "outcome", "sign"]
MUTATE = Path(__file__).resolve().parents[2] / "proofs" / "mutate.py"


def read_list(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        if reader.fieldnames != COLUMNS:
            verdict(NAME, [f"{path}: columns {reader.fieldnames}, expected {COLUMNS}"], "not run")
        rows = list(reader)
    mutants = {}
    for number, row in enumerate(rows, start=2):
        if None in row.values() or row["outcome"] not in OUTCOMES or not row["line"].isdigit():
            verdict(NAME, [f"{path}:{number}: unparsed row {row}"], "not run")
        mutant = mutants.setdefault(row["name"], {"outcome": row["outcome"], "sign": row["sign"], "edits": []})
        if (mutant["outcome"], mutant["sign"]) != (row["outcome"], row["sign"]):
            verdict(NAME, [f"{path}:{number}: mutant {row['name']} has two outcomes or signs"], "not run")
        mutant["edits"].append(row)
    return mutants


def make_copy(base, target):
    """Copy the patched sources and point the copy's design.json at it."""
    if target.exists():
        shutil.rmtree(target)
    shutil.copytree(base, target, symlinks=True)
    design_path = target / "design.json"
    text = design_path.read_text()
    prefix = f"{base.as_posix().rstrip('/')}/"
    if prefix not in text:
        raise SystemExit(f"{design_path} names no file under {prefix}")
    design = json.loads(text.replace(prefix, f"{target.as_posix()}/"))
    design_path.write_text(json.dumps(design, indent=2) + "\n")


def apply_edits(copy, edits, log):
    for row in edits:
        path = copy / row["file"]
        command = [sys.executable, str(MUTATE), str(path), str(path), "--line", row["line"],
                   "--expect", row["expect"], "--old", row["old"], "--new", row["new"]]
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
        if result.returncode != 0:
            return f"edit of {row['file']}:{row['line']} refused"
    return None


def fault_runs(make, variant, copy, build, log):
    (build / "summary.txt").unlink(missing_ok=True)
    command = [make, "--no-print-directory", "mbist-faults", f"VARIANT={variant}",
               f"MBIST_FAULT_SRC={copy}", f"MBIST_FAULT_BUILD={build}"]
    log.write(" ".join(command) + "\n")
    log.flush()
    subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)


def judge(build, sign):
    """Return the outcome seen and a line of detail."""
    summary_path = build / "summary.txt"
    if not summary_path.is_file():
        return "error", f"no fault run summary in {build}"
    summary = summary_path.read_text().splitlines()
    closing = [line for line in summary if line.startswith("CHECK mbist_faults ")]
    if not closing:
        return "error", f"{summary_path} has no CHECK line"
    if " PASS " in closing[-1]:
        return "lives", closing[-1][len("CHECK mbist_faults "):]

    # A kill must show the listed sign in a failing run, so that a broken
    # copy or bench is not taken for one.
    failed = [line.split()[0] for line in summary if re.match(r"^\S+\s+FAIL\s", line)]
    pattern = re.compile(sign)
    signed = []
    for name in failed:
        log_path = build / "logs" / (re.sub(r"[^A-Za-z0-9_]+", "_", name).strip("_") + ".log")
        run_line = next(line for line in summary if line.startswith(name + " "))
        text = log_path.read_text(errors="replace") if log_path.is_file() else ""
        if pattern.search(run_line) or pattern.search(text):
            signed.append(name)
    if not signed:
        return "error", f"{len(failed)} runs failed, none with '{sign}'"
    passed = sum(1 for line in summary if re.match(r"^\S+\s+PASS\s", line))
    return "killed", f"{len(failed)} of {len(failed) + passed} runs failed, {len(signed)} with '{sign}', " \
                     f"first {signed[0]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("list", type=Path)
    parser.add_argument("--base", type=Path, required=True, help="the patched sources")
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--make", default="make")
    parser.add_argument("--variant", default="mbist")
    parser.add_argument("--mutants", default="", help="names to run, all by default")
    arguments = parser.parse_args()

    mutants = read_list(arguments.list)
    names = arguments.mutants.split() or list(mutants)
    unknown = [name for name in names if name not in mutants]
    if unknown:
        verdict(NAME, [f"no mutant {name} in {arguments.list}" for name in unknown], "not run")
    if not (arguments.base / "design.json").is_file():
        verdict(NAME, [f"no design.json in {arguments.base}"], "not run")

    # Plain copy first
    # The unedited copy must pass, so that a kill below comes from the edit.
    jobs = [("copy", {"outcome": "lives", "sign": "", "edits": []})] + [(name, mutants[name]) for name in names]
    arguments.build.mkdir(parents=True, exist_ok=True)
    faults = []
    lines = []
    for name, mutant in jobs:
        folder = arguments.build / name
        copy = folder / "src"
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "mutant.log", "w") as log:
            make_copy(arguments.base, copy)
            refused = apply_edits(copy, mutant["edits"], log)
            if refused:
                seen, detail = "error", refused
            else:
                fault_runs(arguments.make, arguments.variant, copy, folder / "faults", log)
                seen, detail = judge(folder / "faults", mutant["sign"])
        for text in (folder / "mutant.log").read_text().splitlines():
            if text.startswith(str(copy)):
                print(f"{name}: {text}")
        mark = "as listed" if seen == mutant["outcome"] else "MISSED"
        line = f"{name:<6} listed {mutant['outcome']:<6} seen {seen:<6} {mark:<9} {detail}"
        print(line)
        lines.append(line)
        if seen != mutant["outcome"]:
            faults.append(f"mutant {name}: listed {mutant['outcome']}, seen {seen} ({detail}), see {folder}/mutant.log")

    (arguments.build / "summary.txt").write_text("\n".join(lines) + "\n")
    verdict(NAME, faults, f"{len(jobs) - len(faults)} of {len(jobs)} as listed, the plain copy included")


if __name__ == "__main__":
    run(NAME, main)
