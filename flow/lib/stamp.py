#!/usr/bin/env python3
"""Write a hash of a stage's inputs into a stamp file, touching it only when the hash changes.

Usage: stamp.py STAMP [FILE ...] [-- SETTING ...]
"""
import hashlib
import sys
from pathlib import Path


def main(argv):
    stamp = Path(argv[1])
    words = argv[2:]
    settings = []
    if "--" in words:
        settings = words[words.index("--") + 1:]
        words = words[:words.index("--")]

    digest = hashlib.sha256()
    for name in words:
        digest.update(name.encode() + b"\0")
        digest.update(Path(name).read_bytes())
    for setting in settings:
        digest.update(b"setting\0" + setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    if stamp.exists() and stamp.read_text() == text:
        return 0
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)
    print(f"{stamp}: inputs changed")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
