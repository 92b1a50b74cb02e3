import filecmp
import subprocess
import sys

import gen_admission


def read_hex(path):
    words = [line for line in path.read_text().split("\n") if line and not line.startswith("//")]
    count = int(words[0], 16)
    assert len(words) == count + 1, path
    return [int(v, 16) for v in words[1:]]


def test_admission_cases_are_current(tmp_path):
    subprocess.run([sys.executable, gen_admission.__file__, "--out", str(tmp_path)],
                   check=True, capture_output=True)
    fresh = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in gen_admission.CASE_DIR.iterdir() if p.suffix == ".hex")
    assert fresh == committed
    match, mismatch, errors = filecmp.cmpfiles(tmp_path, gen_admission.CASE_DIR, fresh, shallow=False)
    assert not mismatch and not errors, (mismatch, errors)


def test_limits_part_line_8_alone():
    keep = read_hex(gen_admission.CASE_DIR / "keep.hex")
    take = read_hex(gen_admission.CASE_DIR / "take.hex")
    assert len(keep) == len(take)
    line_8 = 61
    assert keep[:-line_8] == take[:-line_8]
    assert sum(k != t for k, t in zip(keep[-line_8:], take[-line_8:])) > 40
    # Limit 5 holds the center at 5, so no lag beyond 5 + 8 is found
    assert max((w >> 16) & 0xFFFF for w in take[-line_8:] if not (w >> 31) & 1) <= 13 * 256
