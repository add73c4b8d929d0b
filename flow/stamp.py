#!/usr/bin/env python3
# ============================================================================
# stamp.py  Content stamp of a stage's inputs
# ============================================================================

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3 or "--" not in sys.argv:
        sys.exit("usage: stamp.py STAMP FILE... -- SETTING...")
    stamp = sys.argv[1]
    split = sys.argv.index("--")
    files = sys.argv[2:split]
    settings = sys.argv[split + 1:]

    digest = hashlib.sha256()
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: input {path} is missing")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
    for setting in settings:
        digest.update(setting.encode() + b"\0")
    text = digest.hexdigest() + "\n"

    # The stamp keeps its date while the content is unchanged, so that make
    # redoes a stage only when what it reads has changed.
    if os.path.exists(stamp):
        with open(stamp) as stream:
            if stream.read() == text:
                return
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as stream:
        stream.write(text)


if __name__ == "__main__":
    main()
