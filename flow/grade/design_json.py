import json
import sys
from pathlib import Path


def main():
    source, lane_source, folder, period, suffix = sys.argv[1:6]
    sdc_suffix = sys.argv[6] if len(sys.argv) > 6 else suffix
    lane_extra = sys.argv[7:]
    period = float(period)
    prefix = str(Path(source).parent)
    out = Path(folder)
    out.mkdir(parents=True, exist_ok=True)

    # TOP
    # The patched copy's own description, already pointing into the copy.
    top = json.loads(Path(source).read_text())
    top["clocks"] = [dict(c, period_ns=period, target_ns=period) if c["port"] == "clk_core" else c
                     for c in top["clocks"]]
    top["flow"]["sdc"] = [f"constraints/sad_top{sdc_suffix}_func.sdc"]
    (out / "sad_top.json").write_text(json.dumps(top, indent=2) + "\n")

    # LANE
    # The lane's description with its sources and bench taken from the copy.
    lane = json.loads(Path(lane_source).read_text())
    copied = ("rtl/", "tb/", "tests/", "model/")
    moved = lambda path: f"{prefix}/{path}" if path.startswith(copied) else path
    lane["files"] = [moved(p) for p in lane["files"] + [e for e in lane_extra if e not in lane["files"]]]
    lane["inc"] = [moved(p) for p in lane["inc"]]
    for key in ("files", "inc", "data"):
        lane["bench"][key] = [moved(p) for p in lane["bench"][key]]
    lane["model"] = moved(lane["model"])
    lane["clocks"] = [dict(c, period_ns=period, target_ns=period) for c in lane["clocks"]]
    lane["flow"]["sdc"] = [f"constraints/sad_lane{sdc_suffix}_func.sdc"]
    (out / "sad_lane.json").write_text(json.dumps(lane, indent=2) + "\n")
    for name in ("sad_top", "sad_lane"):
        missing = [p for p in json.loads((out / f"{name}.json").read_text())["files"] if not Path(p).exists()]
        if missing:
            sys.exit(f"{name}: missing sources {missing}")
    print(f"{out}/sad_top.json and sad_lane.json: clk_core at {period} ns, sources under {prefix}/")


if __name__ == "__main__":
    main()
