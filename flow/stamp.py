#!/usr/bin/env python3
# ============================================================================
# stamp.py : content stamps that decide when a stage runs again
# ============================================================================
"""A stage runs again only when the content of one of its inputs changes."""

import hashlib
import os
import sys


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def record(inputs):
    return "".join(f"{digest(path)}  {path}\n" for path in sorted(set(inputs)))


USAGE = """usage: stamp.py check|write STAMP INPUTS..
  check  exits 0 and touches STAMP if the inputs hash as recorded
  write  records the hashes of the inputs in STAMP"""


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("check", "write"):
        sys.exit(USAGE)
    action, stamp, inputs = sys.argv[1], sys.argv[2], sys.argv[3:]
    if action == "write":
        with open(stamp, "w") as stream:
            stream.write(record(inputs))
        return
    if not os.path.exists(stamp):
        sys.exit(1)
    with open(stamp) as stream:
        if stream.read() != record(inputs):
            sys.exit(1)
    os.utime(stamp)


if __name__ == "__main__":
    main()
