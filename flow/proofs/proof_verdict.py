import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from verdict import run, verdict  # noqa: E402

USAGE = "usage: proof_verdict.py NAME LOG HARNESS proved|counterexample"

# Counterexample targets of each harness
TARGETS = {
    "merger_miter.sv": r"assert \(released_(slot_free|out_valid|out_data|out_last|bist_fail|empty) == mutant_\1\);",
    "lane_miter.sv": r"assert \(released_(ld_ready|res_valid|res_data|res_last|sts_busy|sts_error|scan_out) == mutant_\1\);",
    "sram_miter.sv": r"assert \(released_read_data == mutant_read_data\);",
    "sram_bist_miter.sv": r"assert \(released_(read_data|bist_fail) == mutant_\1\);",
    "lane_start_miter.sv": r"assert \((`CONTROLLER\(u_released\) == `CONTROLLER\(u_mutant\)|released_mbist_busy == "
                           r"mutant_mbist_busy|!u_released\.bist_access)\);",
    "controller_miter.sv": r"assert \(released_(busy|bist_enable|access|write|address|data_code|mask_code|compare|"
                           r"expect_code|clear) == mutant_\1\);",
    "lane_read_check.sv": r"assert \((u_lane\.last_read == \(u_lane\.read_count == 5'\(u_lane\.READS - 1\)\)|!u_lane\.last_read)\);",
}


def main(name, log_path, harness_path, expected):
    harness_name = os.path.basename(harness_path)
    if expected not in ("proved", "counterexample") or harness_name not in TARGETS:
        raise SystemExit(USAGE)
    target = re.compile(TARGETS[harness_name])
    with open(log_path) as file:
        log = file.read()
    with open(harness_path) as file:
        harness = file.read().split("\n")
    faults = []

    # Completion
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
    engine = re.findall(r"engine_0: (?:##.*?)?(Property proved\..*|Status: \w+)", log)
    if not done:
        verdict(name, ["the model checker did not finish (no DONE line)"], "undecided")
    status = done[-1][0]
    for line in engine:
        print(f"{name}: {line.strip()}")
    for line in re.findall(r"summary: (Elapsed clock time.*)", log):
        print(f"{name}: {line.strip()}")
    print(f"{name}: DONE ({status}, rc={done[-1][1]})")

    if expected == "proved":
        if status != "PASS" or not any(line.startswith("Property proved") for line in engine):
            faults.append(f"expected a proof, the model checker ended {status}")
        verdict(name, faults, "proved" if not faults else status.lower())

    # Counterexample at a target
    failed = re.findall(rf"failed assertion \S+ at {re.escape(harness_name)}:(\d+)\.\d+-\S+ step (\d+)", log)
    if status != "FAIL" or not failed:
        verdict(name, [f"expected a counterexample, the model checker ended {status}"], status.lower())
    for line, step in failed:
        text = harness[int(line) - 1].strip()
        print(f"{name}: step {step}: {text}")
        if not target.search(text):
            faults.append(f"{harness_name}:{line} is not a target of this harness: {text}")
    verdict(name, faults, f"counterexample at step {min(int(step) for _, step in failed)}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(USAGE)
    run(sys.argv[1], main, *sys.argv[1:])
