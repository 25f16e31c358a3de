#!/usr/bin/env python3
# ============================================================================
# views_sdc.py : constraints for the timing views of a hardened block
# ============================================================================
"""Copy a mode's constraints into one file without the port driving cells.

A timing view written under a driving cell on the clock port counts that cell
into every arc, so the views are written from this copy. Files that the
constraints source beside themselves are copied in place.
"""

import argparse
import os
import re

LOCAL_SOURCE = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$")


def inline(path, lines):
    folder = os.path.dirname(path)
    with open(path) as stream:
        for line in stream:
            match = LOCAL_SOURCE.match(line)
            if match:
                inline(os.path.join(folder, match.group(1)), lines)
            elif not line.lstrip().startswith("set_driving_cell"):
                lines.append(line.rstrip("\n"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc")
    parser.add_argument("output")
    args = parser.parse_args()
    lines = [f"# written by flow/views_sdc.py from {args.sdc}, without set_driving_cell"]
    inline(args.sdc, lines)
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
