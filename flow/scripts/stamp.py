#!/usr/bin/env python3
"""Write a stage signature file only when the content of its inputs changes."""
import hashlib
import os
import sys


def main():
    args = sys.argv[1:]
    if not args:
        sys.exit("usage: stamp.py SIGNATURE FILE... [-- NAME=VALUE...]")
    target = args[0]
    files, settings = args[1:], []
    if "--" in files:
        split = files.index("--")
        files, settings = files[:split], files[split + 1:]

    lines = []
    for path in files:
        if not os.path.isfile(path):
            sys.exit(f"stamp.py: missing input {path}")
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path}")
    lines.extend(f"setting  {item}" for item in settings)
    content = "\n".join(lines) + "\n"

    if os.path.isfile(target):
        with open(target) as handle:
            if handle.read() == content:
                return
    os.makedirs(os.path.dirname(target) or ".", exist_ok=True)
    with open(target, "w") as handle:
        handle.write(content)


if __name__ == "__main__":
    main()
