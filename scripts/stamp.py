#!/usr/bin/env python3
# Content stamp for make

import hashlib
import os
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = sys.argv[1]
    digest = hashlib.sha256()

    # Hash names and contents in the given order
    for path in sys.argv[2:]:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        digest.update(path.encode() + b"\0")
        with open(path, "rb") as handle:
            for chunk in iter(lambda: handle.read(1 << 20), b""):
                digest.update(chunk)
        digest.update(b"\0")
    text = digest.hexdigest() + "\n"

    # Rewrite only on change, so the stamp keeps its date otherwise
    old = None
    if os.path.isfile(stamp):
        with open(stamp) as handle:
            old = handle.read()
    if old != text:
        os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
        with open(stamp, "w") as handle:
            handle.write(text)
        print(f"stamp: {stamp} changed")


if __name__ == "__main__":
    main()
