import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "checks"))
from verdict import run, verdict  # noqa: E402

USAGE = "usage: proof_verdict.py NAME LOG MITER proved|counterexample"
PORT_ASSERT = re.compile(r"assert \(released_(slot_free|out_valid|out_data|out_last) == mutant_\1\);")


def main(name, log_path, miter_path, expected):
    if expected not in ("proved", "counterexample"):
        raise SystemExit(USAGE)
    with open(log_path) as file:
        log = file.read()
    with open(miter_path) as file:
        miter = file.read().split("\n")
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

    # Counterexample at the ports
    failed = re.findall(r"failed assertion \S+ at merger_miter\.sv:(\d+)\.\d+-\S+ step (\d+)", log)
    if status != "FAIL" or not failed:
        verdict(name, [f"expected a counterexample, the model checker ended {status}"], status.lower())
    for line, step in failed:
        text = miter[int(line) - 1].strip()
        print(f"{name}: step {step}: {text}")
        if not PORT_ASSERT.search(text):
            faults.append(f"merger_miter.sv:{line} is not a port check: {text}")
    verdict(name, faults, f"counterexample at step {min(int(step) for _, step in failed)}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        raise SystemExit(USAGE)
    run(sys.argv[1], main, *sys.argv[1:])
