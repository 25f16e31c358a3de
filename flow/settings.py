#!/usr/bin/env python3
# ============================================================================
# settings.py : layout settings of one level as Tcl variables
# ============================================================================
"""Write the tables of a settings file as ::settings(table.key) entries."""

import argparse
import tomllib


def tcl_word(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, list):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("settings")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.settings, "rb") as stream:
        settings = tomllib.load(stream)

    lines = [f"# written by flow/settings.py from {args.settings}"]
    for table, entries in settings.items():
        for key, value in entries.items():
            lines.append(f"set ::settings({table}.{key}) {tcl_word(value)}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
