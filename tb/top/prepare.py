#!/usr/bin/env python3
"""Writes the test objects of the top-level scenarios and the model's frames of each: prepare.py FOLDER"""

import hashlib
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "sw"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import zmodel  # noqa: E402

NAMES = ["text_4k", "logs_4k", "database_4k", "zeros_4k", "random_4k", "hard_4k", "hard_4101", "random_8k",
         "hard_8k", "text_8193", "logs_8193", "database_8193", "repeat_all", "text_16385", "hard_16385"]


def model_key(data):
    hasher = hashlib.sha256(data)
    for path in sorted((ROOT / "sw" / "zmodel").glob("*.py")):
        hasher.update(path.read_bytes())
    return hasher.hexdigest()


def write_cases(folder):
    """OBJECT.bin, OBJECT.zst with repeat-table mode on and OBJECT.off.zst with it off for every name, and
    manifest.txt listing the names. Frames are kept while the object and the model's sources are unchanged."""
    folder.mkdir(parents=True, exist_ok=True)
    for name in NAMES:
        data = generate.case(name)
        key = model_key(data)
        stamp = folder / f"{name}.key"
        if not stamp.exists() or stamp.read_text().strip() != key:
            (folder / f"{name}.zst").write_bytes(zmodel.compress(data, repeat_tables=True))
            (folder / f"{name}.off.zst").write_bytes(zmodel.compress(data, repeat_tables=False))
            (folder / f"{name}.bin").write_bytes(data)
            stamp.write_text(key + "\n")
    (folder / "manifest.txt").write_text("".join(f"{name}\n" for name in NAMES))


if __name__ == "__main__":
    write_cases(Path(sys.argv[1]))
