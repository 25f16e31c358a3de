#!/usr/bin/env python3
# ============================================================================
# eco_settings.py : settings of an ECO over those of its base
# ============================================================================
"""Write the settings of an ECO revision as one TOML file.

The ECO's file names only what differs from the base level. Its tables are
laid over the base's key by key, and an inline table is laid over the base's
inline table of the same key.
"""

import argparse
import tomllib


def merge(base, change):
    merged = dict(base)
    for key, value in change.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = merge(merged[key], value)
        else:
            merged[key] = value
    return merged


def toml_value(value):
    if isinstance(value, bool):
        return "true" if value else "false"
    if isinstance(value, (int, float)):
        return repr(value)
    if isinstance(value, str):
        return '"' + value.replace("\\", "\\\\").replace('"', '\\"') + '"'
    if isinstance(value, list):
        return "[" + ", ".join(toml_value(item) for item in value) + "]"
    if isinstance(value, dict):
        return "{ " + ", ".join(f"{key} = {toml_value(item)}" for key, item in value.items()) + " }"
    raise SystemExit(f"eco_settings: cannot write {value!r}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.base, "rb") as stream:
        base = tomllib.load(stream)
    with open(args.eco, "rb") as stream:
        eco = tomllib.load(stream)
    unknown = [table for table in eco if table not in base and table != "eco"]
    if unknown:
        raise SystemExit(f"eco_settings: tables unknown to {args.base}: {' '.join(unknown)}")

    lines = [f"# written by flow/eco_settings.py from {args.base} and {args.eco}"]
    for table, entries in merge(base, eco).items():
        lines += ["", f"[{table}]"]
        lines += [f"{key} = {toml_value(value)}" for key, value in entries.items()]
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
