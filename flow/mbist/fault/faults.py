import argparse
import csv
import hashlib
import json
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "checks"))
from verdict import run, verdict  # noqa: E402

NAME = "mbist_faults"

# MACRO POSITIONS
# Instance path part, MBIST_STATUS.fail bit and word width of each macro.
POSITIONS = [
    (f"u_lane{lane}.g_bank[{bank}].u_{role}.", 4 * lane + 2 * bank + index, 48)
    for lane in range(4)
    for bank in range(2)
    for index, role in enumerate(("reference", "tracking"))
] + [(f"u_merger.gen_buffer[{buffer}].", 16 + buffer, 32) for buffer in range(2)]

# FAULT PLACES
# Fixed lists, walked with the run's position and class, so that every class
# meets the array's edge words and bits as well as interior ones.
ADDRESSES = [0, 255, 1, 254, 127, 128, 85, 170, 19]


def bits(width):
    return [0, width - 1, 1, width - 2, 15, 16, 29]


def fault_plusargs(fault, position, class_index, width):
    address = ADDRESSES[(position + class_index) % len(ADDRESSES)]
    bit = bits(width)[(position + 2 * class_index) % 7]
    other = 0
    rise = (position // 2) % 2
    value = (position // 4) % 2
    if fault == "alias":
        other = address ^ (1 << (position % 8))
    elif fault in ("cf_inv", "cf_idem"):
        upward = position % 2 == 0
        other = bit + 1 if (upward and bit < width - 1) or bit == 0 else bit - 1
    plusargs = [f"+fault_class={fault}", f"+fault_address={address}", f"+fault_bit={bit}",
                f"+fault_other={other}", f"+fault_rise={rise}", f"+fault_value={value}"]
    if fault == "alias":
        place = f"address {other} on {address}"
    elif fault == "cf_inv":
        place = f"address {address} bit {bit} {'rise' if rise else 'fall'} to {other}"
    elif fault == "cf_idem":
        place = f"address {address} bit {bit} {'rise' if rise else 'fall'} to {other} = {value}"
    else:
        place = f"address {address} bit {bit}"
    return plusargs, place


# LOG LINES
# Every line of a run's log must be one of these, so that a message of the
# RTL's own checks fails the run.
ARMED = re.compile(r"^FAULT ARMED (\S+) at (\S+) address (\d+) bit (\d+) other (\d+) rise (\d) value (\d) width (\d+)$")
RESULT = re.compile(r"^RESULT status ([0-9a-fA-F]{8}) fail ([0-9a-fA-F]{5}) expect ([0-9a-fA-F]{5}) "
                    r"cycles (\d+) (PASS|FAIL .*)$")
KNOWN = [ARMED, RESULT, re.compile(r"^BENCH (PASS|FAIL)$"), re.compile(r"^- \S+:\d+: Verilog \$finish$"),
         re.compile(r"^- S i m u l a t i o n   R e p o r t: "), re.compile(r"^- Verilator: ")]


def judge(job, status, log_text):
    """Return (verdict, detail, fail flags or None) of one finished run."""
    lines = log_text.splitlines()
    unparsed = [line for line in lines if not any(pattern.match(line) for pattern in KNOWN)]
    armed = [ARMED.match(line) for line in lines if ARMED.match(line)]
    results = [RESULT.match(line) for line in lines if RESULT.match(line)]
    problems = []
    if status == "timeout":
        problems.append(f"time-out after {job['timeout']} s")
    elif status != 0:
        problems.append(f"exit {status}")
    if unparsed:
        problems.append(f"unparsed line '{unparsed[0][:100]}'" + (f" and {len(unparsed) - 1} more" if len(unparsed) > 1 else ""))
    if "BENCH PASS" not in lines and not any(result.group(5) != "PASS" for result in results):
        problems.append("no BENCH PASS")
    if len(results) != 1:
        problems.append(f"{len(results)} result lines")
    if job["fault"] in ("none", "kit", "kit_4state"):
        if armed:
            problems.append(f"{len(armed)} macros armed")
    elif len(armed) != 1:
        problems.append(f"{len(armed)} macros armed, not one")
    elif job["macro"] not in armed[0].group(2) or armed[0].group(1) != job["fault"]:
        problems.append(f"armed {armed[0].group(1)} at {armed[0].group(2)}")
    flags = None
    if len(results) == 1:
        result = results[0]
        flags = int(result.group(2), 16)
        if int(result.group(3), 16) != job["expect"]:
            problems.append("the bench was given another expectation")
        if result.group(5) != "PASS":
            problems.append(result.group(5)[5:])
    detail = ""
    if flags is not None:
        detail = f"{results[0].group(4)} cycles"
        if results[0].group(5) == "PASS":
            detail = f"fail {flags:05x}, {detail}"
    if problems:
        return "FAIL", "; ".join([detail] + problems if detail else problems), flags
    return "PASS", detail, flags


def run_one(job):
    start = time.monotonic()
    with open(job["log"], "w") as log:
        try:
            completed = subprocess.run(job["command"], stdout=log, stderr=subprocess.STDOUT,
                                       stdin=subprocess.DEVNULL, timeout=job["timeout"])
            status = completed.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    seconds = time.monotonic() - start
    text = Path(job["log"]).read_text(errors="replace") if Path(job["log"]).exists() else ""
    if not text:
        return "FAIL", f"empty or missing log {job['log']}", None, seconds
    result, detail, flags = judge(job, status, text)
    return result, detail, flags, seconds


def file_lists(build, design, cells, macros, bench_files):
    """Write the file lists of both benches from the copy's design.json."""
    source = json.loads(Path(design).read_text())
    rtl = [*(f"-I{folder}" for folder in source.get("inc", [])), *source["files"]]
    missing = [path for path in [*cells, *macros, *source["files"], *bench_files] if not Path(path).is_file()]
    if missing:
        verdict(NAME, [f"no file {path}" for path in missing], "not run")
    model, bench = bench_files
    lists = {"fault": [*cells, *rtl, model, bench], "kit": [*cells, *macros, *rtl, bench]}
    for name, files in lists.items():
        (build / f"{name}.f").write_text("\n".join(files) + "\n")
    return lists


def build_bench(build, name, files, command):
    """Build one bench, unless its inputs and command are as at its last build."""
    folder = build / name
    digest = hashlib.sha256(command.encode())
    for path in files:
        if not path.startswith("-"):
            digest.update(Path(path).read_bytes())
    stamp = build / f"{name}.sha256"
    if stamp.exists() and stamp.read_text() == digest.hexdigest() and (folder / "fault_tb").is_file():
        print(f"bench {name}: inputs unchanged since the last build")
        return folder / "fault_tb"
    stamp.unlink(missing_ok=True)
    start = time.monotonic()
    full = shlex.split(command) + ["--Mdir", str(folder), "-o", "fault_tb", "-f", str(build / f"{name}.f")]
    log_path = build / f"{name}_build.log"
    with open(log_path, "w") as log:
        status = subprocess.run(full, stdout=log, stderr=subprocess.STDOUT, stdin=subprocess.DEVNULL).returncode
    if status != 0 or not (folder / "fault_tb").is_file():
        print("".join(log_path.read_text(errors="replace").splitlines(True)[-20:]))
        verdict(NAME, [f"bench {name} build failed, see {log_path}"], "not run")
    stamp.write_text(digest.hexdigest())
    print(f"bench {name}: built in {time.monotonic() - start:.0f} s, log {log_path}")
    return folder / "fault_tb"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--cells", nargs="*", default=[], help="the kit's cell models")
    parser.add_argument("--macros", nargs="+", required=True, help="the kit's SRAM models")
    parser.add_argument("--model", required=True, help="the fault model")
    parser.add_argument("--bench", required=True, help="the fault bench")
    parser.add_argument("--build-command", required=True, help="two-state build, less its folder and file list")
    parser.add_argument("--four-state-command", default="",
                        help="four-state run of the kit's model, with FILE_LIST for its file list")
    parser.add_argument("--table", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    arguments = parser.parse_args()

    build = Path(arguments.build)
    logs = build / "logs"
    logs.mkdir(parents=True, exist_ok=True)
    for old in logs.glob("*.log"):
        old.unlink()

    # Benches
    lists = file_lists(build, arguments.design, arguments.cells, arguments.macros,
                       [arguments.model, arguments.bench])
    fault_bench = str(build_bench(build, "fault", lists["fault"], arguments.build_command))
    kit_bench = str(build_bench(build, "kit", lists["kit"], arguments.build_command))

    # Expected table
    with open(arguments.table, newline="") as handle:
        table = list(csv.DictReader(handle))
    expected = {}
    for row in table:
        if row.get("expected") not in ("detected", "missed") or not row.get("fault"):
            verdict(NAME, [f"{arguments.table}: unparsed row {row}"], "not run")
        expected[row["fault"]] = row["expected"]
    if not expected:
        verdict(NAME, [f"{arguments.table}: no fault class"], "not run")

    # Jobs
    jobs = []
    for class_index, fault in enumerate(expected):
        for position, (macro, bit, width) in enumerate(POSITIONS):
            plusargs, place = fault_plusargs(fault, position, class_index, width)
            expect = 1 << bit if expected[fault] == "detected" else 0
            jobs.append({"fault": fault, "macro": macro, "place": place, "expect": expect, "bit": bit,
                         "command": [fault_bench, *plusargs, f"+fault_macro={macro}", f"+expect_fail={expect:05x}"]})
    jobs.append({"fault": "none", "macro": "", "place": "fault model, no fault", "expect": 0, "bit": None,
                 "command": [fault_bench, "+fault_class=none", "+expect_fail=00000"]})
    jobs.append({"fault": "kit", "macro": "", "place": "the kit's model", "expect": 0, "bit": None,
                 "command": [kit_bench, "+expect_fail=00000"]})
    if arguments.four_state_command:
        command = shlex.split(arguments.four_state_command.replace("FILE_LIST", str(build / "kit.f")))
        jobs.append({"fault": "kit_4state", "macro": "", "place": "the kit's model, four states from X",
                     "expect": 0, "bit": None, "command": [*command, "+expect_fail=00000"]})
    for number, job in enumerate(jobs):
        label = f"{job['fault']}_{job['macro'].strip('.')}" if job["macro"] else job["fault"]
        job["name"] = label
        job["log"] = logs / (re.sub(r"[^A-Za-z0-9_]+", "_", label).strip("_") + ".log")
        job["timeout"] = arguments.timeout

    # Runs
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(run_one, jobs))
    wall = time.monotonic() - start

    summary = []
    faults = []
    for job, (result, detail, flags, seconds) in zip(jobs, outcomes):
        line = f"{job['name']:<40} {result} {seconds:5.1f} s  {job['place']}, {detail}"
        summary.append(line)
        print(line)
        if result != "PASS":
            faults.append(f"{job['name']} ({job['place']}): {detail}")

    # Table of outcomes
    print()
    header = f"{'fault':<8} {'expected':<9} {'runs':>4} {'own flag':>8} {'missed':>6} {'wrong flag':>10} {'error':>5}"
    print(header)
    summary.append("")
    summary.append(header)
    not_detected = []
    for fault in expected:
        rows = [(job, outcome) for job, outcome in zip(jobs, outcomes) if job["fault"] == fault]
        own = sum(1 for job, outcome in rows if outcome[2] == 1 << job["bit"])
        missed = sum(1 for job, outcome in rows if outcome[2] == 0)
        wrong = sum(1 for job, outcome in rows if outcome[2] not in (None, 0, 1 << job["bit"]))
        error = sum(1 for job, outcome in rows if outcome[2] is None)
        if expected[fault] == "missed" or missed:
            not_detected.append(f"{fault} ({missed} of {len(rows)} runs, listed as {expected[fault]})")
        line = f"{fault:<8} {expected[fault]:<9} {len(rows):>4} {own:>8} {missed:>6} {wrong:>10} {error:>5}"
        print(line)
        summary.append(line)
    print()
    lines = [f"not detected: {', '.join(not_detected) if not_detected else 'none'}",
             f"wall time {wall:.0f} s with {arguments.jobs} jobs"]
    for line in lines:
        print(line)
    summary.extend(lines)

    passed = sum(1 for outcome in outcomes if outcome[0] == "PASS")
    figure = (f"{passed} of {len(jobs)} runs: {len(expected)} fault classes on {len(POSITIONS)} macros, "
              f"no fault on the fault model and on the kit's model")
    closing = f"{passed} passed, {len(jobs) - passed} failed"
    summary.append(f"CHECK {NAME} {'FAIL' if faults else 'PASS'} {figure}")
    summary.append(closing)
    (build / "summary.txt").write_text("\n".join(summary) + "\n")
    print(closing)
    verdict(NAME, faults, figure)


if __name__ == "__main__":
    run(NAME, main)
