import shutil
import subprocess
import sys
from pathlib import Path


def copy_project(destination, patch=None):
    destination = Path(destination)
    if destination.exists():
        shutil.rmtree(destination)
    listing = subprocess.run(["git", "ls-files", "-z"], capture_output=True, check=True).stdout.decode()
    for name in filter(None, listing.split("\0")):
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(name, target, follow_symlinks=False)
    if patch:
        with open(patch) as text:
            subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(destination)],
                           stdin=text, check=True)


if __name__ == "__main__":
    copy_project(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None)
