import json
import sys
from pathlib import Path

# Only the copied sources move. The specification, the flow configuration
# and the constraints stay the project's own.
COPIED = ("rtl/", "tb/", "tests/", "model/")


def prefixed(path, prefix):
    if path.startswith(COPIED) or path in ("rtl", "tb", "tests", "model"):
        return f"{prefix}/{path}"
    return path


def main():
    folder = sys.argv[1].rstrip("/")
    target = Path(folder) / "design.json"
    design = json.loads(target.read_text())
    design["files"] = [prefixed(p, folder) for p in design["files"]]
    design["inc"] = [prefixed(p, folder) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [prefixed(p, folder) for p in bench[key]]
    design["model"] = prefixed(design["model"], folder)
    target.write_text(json.dumps(design, indent=2) + "\n")
    kept = [design["spec"], design["flow"]["config"], *design["flow"]["sdc"]]
    print(f"{target}: sources under {folder}/, kept at the root: {' '.join(kept)}")


if __name__ == "__main__":
    main()
