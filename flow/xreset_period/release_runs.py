import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

BENCH = "tb/xreset/xreset_tb.sv"
ECO_PATCHES = {"eco1": "eco/eco1.patch", "eco2": "eco/eco2.patch", "low_power": "eco/low_power.patch"}
RTL_COMMON = ("clock_gate.sv", "skid_buffer.sv", "sram_256x32.sv", "sram_256x48.sv", "sync_2ff.sv")
PERIOD_LINE = re.compile(r"^clk_core period ([0-9.]+) ns, measured")


def fail(message):
    print(f"xreset periods: {message}")
    sys.exit(1)


# COPIES
def committed_copy(revision, destination):
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    archive = subprocess.run(["git", "archive", revision], capture_output=True)
    if archive.returncode != 0:
        fail(f"no archive of {revision}: {archive.stderr.decode().strip()}")
    subprocess.run(["tar", "-x", "-C", str(destination)], input=archive.stdout, check=True)


# A patch must apply exactly where it says. patch reports an offset or fuzz
# and still applies, so its output is read before the patch is applied.
def apply_patch(patch, tree):
    command = ["patch", "-p1", "--no-backup-if-mismatch", "-d", str(tree)]
    for dry in (True, False):
        with open(patch) as text:
            result = subprocess.run(command + (["--dry-run"] if dry else []), stdin=text,
                                    capture_output=True, text=True)
        report = result.stdout + result.stderr
        misplaced = [line for line in report.splitlines() if re.search(r"offset|fuzz|FAILED|reject", line)]
        if result.returncode != 0 or misplaced:
            fail(f"{patch} does not apply cleanly to {tree}: " + "; ".join(misplaced or report.splitlines()[-3:]))


def release_tree(source, destination, ecos):
    if destination.exists():
        shutil.rmtree(destination)
    shutil.copytree(source, destination, symlinks=True)
    for eco in ecos:
        apply_patch(destination / ECO_PATCHES[eco], destination)


def rtl_files(tree):
    files = [f"rtl/common/{name}" for name in RTL_COMMON]
    files += sorted(str(path.relative_to(tree)) for path in (tree / "rtl/lane").glob("*.sv"))
    files += sorted(str(path.relative_to(tree)) for path in (tree / "rtl/top").glob("*.sv"))
    return sorted(files)


# NETLISTS
# Each release's simulation folder holds the top's netlist, written from its
# final DEF, and the copy of the lane's hand-off netlist that its reset
# simulation read.
def copy_netlists(folder, destination):
    destination.mkdir(parents=True, exist_ok=True)
    copies = {}
    for name, source in (("sad_top.v", folder / "sad_top.v"), ("sad_lane.v", folder / "inputs/sad_lane.v")):
        if not source.is_file():
            fail(f"no {source}")
        shutil.copyfile(source, destination / name)
        lines = (destination / name).read_text(errors="replace").rstrip().splitlines()
        if not lines or lines[-1].strip() != "endmodule":
            fail(f"{source} was cut short")
        copies[name] = destination / name
    layout = folder / "inputs/sad_top.def"
    for path in list(copies.values()) + ([layout] if layout.is_file() else []):
        print(f"input {hashlib.sha256(path.read_bytes()).hexdigest()[:12]} {path.name} from {folder}")
    return copies


# RUNS
def simulate(name, tree, sims, period, netlists, level_commands):
    sims.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update(SIM_BUILD=str(sims), SIM_XRESET_RTL=" ".join(rtl_files(tree)), SIM_XRESET_TB=BENCH,
               SIM_TOP_NETLIST=str(netlists["sad_top.v"]) if netlists else "",
               SIM_LANE_NETLIST=str(netlists["sad_lane.v"]) if netlists else "")
    for level, command in level_commands.items():
        env[f"SIM_{level.upper()}_COMMAND"] = command.replace("FILE_LIST", str(sims / f"xreset_{level}.f")) \
            + f" +period_ns={period}"
    print(f"== release {name}, clk_core {period} ns")
    result = subprocess.run(["bash", str(tree / "flow/checks/xreset.sh")], env=env, capture_output=True, text=True)
    print((result.stdout + result.stderr).rstrip())
    rows = []
    for level in (["rtl", "netlist"] if netlists else ["rtl"]):
        log = sims / f"xreset_{level}.log"
        text = log.read_text(errors="replace").splitlines() if log.is_file() else []
        measured = next((m.group(1) for m in map(PERIOD_LINE.match, text) if m), None)
        verdict = next((line.split()[1] for line in reversed(text) if line.startswith("XRESET ")), None)
        refusal = next((line for line in text if "refused" in line), None)
        if verdict is None:
            outcome = "REFUSED" if refusal and measured is None else "NO VERDICT"
        elif measured is None:
            outcome = "NO PERIOD"
        elif f"{float(measured):.3f}" != f"{float(period):.3f}":
            outcome = "OFF PERIOD"
        else:
            outcome = verdict
        if outcome == "PASS" and f"{level}=PASS" not in result.stdout:
            outcome = "FAIL"
        rows.append((name, level, period, measured or "-", outcome, log, refusal))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("root", type=Path)
    parser.add_argument("--revision", default="HEAD")
    parser.add_argument("--release", nargs=4, action="append", required=True,
                        metavar=("NAME", "PERIOD_NS", "ECOS", "NETLISTS"),
                        help="ECOS is none or the ECO patches in order (eco1,eco2,low_power); "
                             "NETLISTS the release's simulation folder")
    parser.add_argument("--refuse", nargs=2, metavar=("NAME", "PERIOD_NS"),
                        help="a release's RTL at a period that the bench must refuse")
    args = parser.parse_args()
    root = args.root.resolve()
    for variable in ("SIM_RTL_COMMAND", "SIM_NETLIST_COMMAND", "SIM_KIT_MODELS", "SIM_TIMEOUT"):
        if not os.environ.get(variable):
            fail(f"{variable} is not set")

    # COPIES
    committed_copy(args.revision, root / "committed")
    trees = {}
    for name, period, ecos, folder in args.release:
        ecos = [] if ecos == "none" else ecos.split(",")
        if any(eco not in ECO_PATCHES for eco in ecos):
            fail(f"release {name}: unknown ECO in {ecos}")
        key = name.replace(".", "_")
        release_tree(root / "committed", root / key / "src", ecos)
        trees[name] = root / key / "src"

    # RUNS
    commands = {"rtl": os.environ["SIM_RTL_COMMAND"], "netlist": os.environ["SIM_NETLIST_COMMAND"]}
    rows = []
    expected = []
    for name, period, ecos, folder in args.release:
        key = name.replace(".", "_")
        netlists = copy_netlists(Path(folder).resolve(), root / key / "netlists")
        found = simulate(name, trees[name], root / key / "sims", period, netlists, commands)
        rows += found
        expected += ["PASS"] * len(found)
    if args.refuse:
        name, period = args.refuse
        if name not in trees:
            fail(f"no release {name} to refuse a period on")
        found = simulate(name, trees[name], root / "refused" / "sims", period, None, {"rtl": commands["rtl"]})
        rows += found
        expected += ["REFUSED"] * len(found)

    # TABLE
    unexpected = 0
    lines = []
    for (name, level, period, measured, outcome, log, refusal), wanted in zip(rows, expected):
        ok = outcome == wanted
        unexpected += not ok
        note = refusal if wanted == "REFUSED" and refusal else str(log.relative_to(root))
        lines.append(f"{name:8} {level:8} {period:>6}  {measured:>8}  {outcome:10} {wanted:8} "
                     f"{'ok' if ok else 'UNEXPECTED':10}  {note}")
    header = f"{'release':8} {'level':8} {'asked':>6}  {'measured':>8}  {'outcome':10} {'expected':8} {'':10}  log"
    table = header + "\n" + "\n".join(lines) + "\n"
    (root / "table.txt").write_text(table)
    print(table, end="")
    if unexpected or not rows:
        print(f"xreset periods: {unexpected} unexpected of {len(rows)} runs" if rows else "xreset periods: no runs")
        return 1
    print(f"xreset periods: all {len(rows)} runs as expected")
    return 0


if __name__ == "__main__":
    sys.exit(main())
